Release 1.0: the release run
============================

The release candidate is commit ``31fe7b3``. It was cloned into a fresh
folder beside the project's others, with ``build/`` a link to an empty
folder, and ``make signoff`` rebuilt every level from synthesis to GDS, the
revision-2 ECO included, then ran the sign-off command once for each
configuration, one at a time and with ``--record``, and then the own
checks. The run started at 03:53:41 UTC and ended at 07:11:27 UTC
(3 hours 18 minutes in all). It shared the machine with a full top-level run of the
same layout (kilim_dpu-08) for its first 45 minutes and with a CI run and
the hand-off build later, so its times are longer than a run alone.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict line
     - Failures
     - Time of its longest check
   * - ``depth_partition``
     - ``SIGNOFF PASS depth_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
     - none
     - 642 s (``mutants``)
   * - ``kilim_dpu``
     - ``SIGNOFF PASS kilim_dpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
     - none
     - 5061 s (``routing``)
   * - ``depth_partition_rev2``
     - ``SIGNOFF PASS depth_partition_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record``
     - none
     - 804 s (``rtl``)
   * - ``kilim_dpu_rev2``
     - ``SIGNOFF PASS kilim_dpu_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record``
     - none
     - 4614 s (``routing``)

``record`` is not applicable in a recording run: each run wrote its figures
to ``runs/signoff.csv`` instead of comparing them, and the file is committed
with this record. ``lock`` compared the project's locked limits with the
specification's and passed in all four runs. ``signoff/pending`` was empty.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``depth_partition``
     - ``kilim_dpu``
     - ``depth_partition_rev2``
     - ``kilim_dpu_rev2``
   * - Setup slack, SS (ps)
     - +26.9
     - +89.4
     - +12.9
     - +89.4
   * - Hold slack, FF (ps)
     - +12.5
     - +13.2
     - +12.5
     - +13.2
   * - Power on the workload (mW)
     - 179.8
     - 1,461.7
     - 179.9
     - 1,462.1
   * - Static drop, worst rail (%)
     - 0.47
     - 1.22
     - 0.47
     - 1.22
   * - Die area (um2)
     - 13,537
     - 176,178
     - 13,537
     - 176,178
   * - Cells placed
     - 30,569
     - 35,730 (partitions not counted)
     - 30,718
     - 35,730 (partitions not counted)
   * - Router and DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Bench latency (cycles)
     - 11
     - 11
     - 11
     - 11
   * - Mutants caught, all and control (%)
     - 93.3, 95.0
     - 100, 80.0
     - 93.3, 95.0
     - 100, 80.0
   * - ECO cells added, moved
     -
     -
     - 149, 0
     - 0, frozen (netlist start)

Excerpts
--------

The partition, revision 1:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 95 s
   PASS  routing      6 of 6 items passed, 152 s
   PASS  drc          3 of 3 items passed, 565 s
   PASS  ir           2 of 2 items passed, 613 s
   PASS  mutants      2 of 2 items passed, 642 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS depth_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The top, revision 1:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 617 s
   PASS  slack        36 of 36 items passed, 2471 s
   PASS  clocks       16 of 16 items passed, 3016 s
   PASS  drc          3 of 3 items passed, 3243 s
   PASS  ir           2 of 2 items passed, 3785 s
   PASS  routing      6 of 6 items passed, 5061 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kilim_dpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition, revision 2:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        36 of 36 items passed, 105 s
   PASS  frozen       6 of 6 items passed, 117 s
   PASS  routing      6 of 6 items passed, 164 s
   PASS  drc          3 of 3 items passed, 604 s
   PASS  ir           2 of 2 items passed, 626 s
   PASS  mutants      2 of 2 items passed, 675 s
   PASS  rtl          7 of 7 items passed, 804 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 10 s
   SIGNOFF PASS depth_partition_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record

The top, revision 2:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 165 s
   PASS  mutants      2 of 2 items passed, 523 s
   PASS  slack        36 of 36 items passed, 1837 s
   PASS  ir           2 of 2 items passed, 2616 s
   PASS  clocks       16 of 16 items passed, 2791 s
   PASS  drc          3 of 3 items passed, 3254 s
   PASS  routing      6 of 6 items passed, 4614 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kilim_dpu_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check compared the revision-2 top with the revision-1 top's final
netlist and found 0 changes in ports, logic, netlist and clock tree, so the
ECO goal at the top reads 0 added cells.

Own checks
----------

``make signoff`` then ran the ECO's equivalence proof, the comparison of
the two tops' DEFs and the own checks, on the databases that the runs
judged. Every one passed.

.. code-block:: text

   equiv: depth_partition PASS                  (revision-2 netlist against the patched RTL)
   same-layout: 0 added, 0 removed, 0 moved or changed
   same-layout: PASS, the files are the same (sha256 dd50a4598e70f57b)
   total 20.97 s                                (ten bench runs, revision 1, all PASS)
   total 22.72 s                                (ten bench runs, revision 2, all PASS)
   equiv-partition: PASS
   equiv-top: PASS
   scan: depth_partition: 4 of 4 chains pass
   scan: kilim_dpu: 36 of 36 chains pass
   reset: 600 core cycles checked, 0 failed
   flat: func SS setup 15.7 ps, hold 35.9 ps
   flat: func FF setup 243.6 ps, hold 13.0 ps
   flat: scan_shift SS setup 5217.3 ps, hold 35.9 ps
   flat: scan_shift FF setup 5560.6 ps, hold 13.0 ps
   targets: pass clock skew, clk              insertion depth_partition 367.5 to 391.1 (mean 379.1), kilim_dpu 363.8 to 392.2 (mean 374.5) ps, skew 28.4 ps across the levels, at most 30
   targets: pass IR drop, drop/VDD            1.56% kilim_dpu + 0.47% depth_partition = 2.03%, at most 3%
   targets: pass IR drop, drop/VSS            1.59% kilim_dpu + 0.43% depth_partition = 2.02%, at most 3%
   top-ir: pass VDD drop 1.562% (10.93 mV) at ir_sink_u_partition6_VDD_345 (391.9680, 194.0130), at most 2.2%
   top-ir: pass VSS drop 1.592% (11.14 mV) at ir_sink_u_partition4_VSS_250 (428.6800, 9.9570), at most 2.2%
   signoff: every run passed

The own drop check of the top (``top-ir``) gives M8 and M9 the resistance
of M7, where sign-off's ``ir`` takes the kit's extraction rules, so it reads
higher than the command's 1.22% and 1.04%.

Hand-off views
--------------

The views were written in a second clean checkout, with its own empty
build folder. Its layouts were built at ``31fe7b3`` as in the release run
and came out the same: every DEF, GDS, SPEF and view that was compared
with the release run's build had the same sha256. The hand-off's
prerequisites were built first, and the comparison showed that they left
out each level's GDS, which ``make handoff`` copies without making. The
checkout moved to the commit that mends the rule (its build content is the
same), built the GDS, and ran ``make handoff`` with the release run's
reports (``HANDOFF_SIGNOFF``). ``runs/handoff-views.rst`` lists the 40 files
of both levels in both revisions. Every GDS, the partitions' abstracts and
timing views and every mode's SDC have the sha256 of a file that a sign-off
run read, and the other views were written from databases whose DEF is the
one that its run read. Pointed at an older run's reports, the listing
failed as it should (``build/eco/kilim_dpu/final.def is not the DEF that
kilim_dpu_rev2 judged``).

What was not run
----------------

The command's DRC is sampled: 36 of the partition's 152 windows and 368
of the top's 1,836 in each run. No simulation with back-annotated delays was run. The hand-off views
were written by ``make handoff`` in a second clean checkout and compared with
the databases that these runs judged (``runs/handoff-views.rst``).
