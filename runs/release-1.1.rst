Release 1.1: the release runs
==============================

Release 1.1 gates each memory's clocks by its enables (run record
depth_partition-09). It had two release runs. The first, of ``91e2883``,
failed at the top on one DRC marker and at the revision-2 partition on the
project's chain tracer; both causes were mended (below, `First release
run`_). The second, of ``90a02c5``, is the release run of release 1.1: it
gave ``SIGNOFF PASS`` at every level of both revisions, with the power
goals met, and every own check passed.

Release run
-----------

Commit ``90a02c5`` was cloned into a fresh folder beside the project's
others, with ``build/`` a link to an empty folder, and ``make signoff``
rebuilt every level from synthesis to GDS, the revision-2 ECO included,
then ran the sign-off command once a configuration, one at a time and with
``--record``, and then the own checks of both revisions. It started at
20:02:40 UTC and ended at 23:33:39 UTC (3 hours 31 minutes) with
``signoff: every run passed``. Beside it ran the second DRC draw of the
top (below) and, for 22 minutes at a lowered priority, a CI run of a later
commit.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict line
     - Run, UTC
     - Longest check
   * - ``depth_partition``
     - ``SIGNOFF PASS depth_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
     - 20:10:06 to 20:20:31
     - 621 s (``mutants``)
   * - ``kilim_dpu``
     - ``SIGNOFF PASS kilim_dpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
     - 20:20:35 to 21:44:05
     - 5008 s (``routing``)
   * - ``depth_partition_rev2``
     - ``SIGNOFF PASS depth_partition_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record``
     - 21:44:12 to 21:57:45
     - 803 s (``rtl``)
   * - ``kilim_dpu_rev2``
     - ``SIGNOFF PASS kilim_dpu_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record``
     - 21:57:51 to 23:23:50
     - 5158 s (``routing``)

No check failed. ``lock`` passed in every run (``0 of 41 locked files are
missing or changed``), and ``signoff/pending`` was empty. ``record`` wrote
each run's figures to ``runs/signoff.csv``; the rows of both revision-1
levels are byte for byte those of the runs at ``9b3f49b``, since the flow
repeats exactly, and the revision-2 rows replace release 1.0's.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4848 s
           note: the deck ran on 368 of the die's 1836 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2592 s
   PASS  power        4 of 4 items passed, 1268 s
   figures: ... power_mw=551.11 period_ns=0.7407 setup_slack_ns=0.088392 hold_slack_ns=0.013641 ...
   SIGNOFF PASS kilim_dpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``depth_partition``
     - ``kilim_dpu``
     - ``depth_partition_rev2``
     - ``kilim_dpu_rev2``
   * - Setup slack, SS (ps)
     - +30.7
     - +88.4
     - +12.2
     - +88.4
   * - Hold slack, FF (ps)
     - +12.5
     - +13.6
     - +12.5
     - +13.6
   * - Power on the workload (mW), goal
     - 66.1, at most 80
     - 551.1, at most 680
     - 66.2, at most 80
     - 551.5, at most 680
   * - Static drop, VDD and VSS (%)
     - 0.46, 0.55
     - 0.85, 0.66
     - 0.46, 0.55
     - 0.85, 0.66
   * - Die area (um2)
     - 13,537
     - 176,178
     - 13,537
     - 176,178
   * - ECO cells added
     -
     -
     - 126 (0 moved)
     - 0

Second DRC draw
~~~~~~~~~~~~~~~

The command's DRC runs the deck on a sample of windows. On the release
layout of the top a second draw ran beside the release run, from 20:20:35
to 21:33:54 UTC with 4 threads::

   signoff run signoff/kilim_dpu.toml --only drc --seed 2 -j 4 --out build/signoff/kilim_dpu-drc-seed2

It passed on another 368 of the 1,836 windows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4399 s
           note: the deck ran on 368 of the die's 1836 windows; --seed draws others
   SIGNOFF PARTIAL kilim_dpu (not signed off): 1 passed; not run: lock, design, ...

The whole-die check of top-to-partition cut spacing (``make
boundary-cuts``) passed in the release run's own checks with no pair on V1
to V6.

Own checks
~~~~~~~~~~

``make eco-equiv eco-top-same own-checks own-checks-rev2 targets-ir
top-ir-rev2``, as the release run ran them, all passed:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-equiv``
     - equivalent to the patched RTL (the checker's verdict ``EQUIVALENT``)
   * - ``eco-top-same``
     - the revision-2 top's layout is the revision-1 top's (same sha256)
   * - ``bench``
     - ten runs of each revision, internal checks built
   * - ``equiv-partition``, ``equiv-top``
     - both layout netlists equivalent to the RTL
   * - ``scan-shift``, ``scan-shift-rev2``
     - partition 4 chains of 889 to 890 flops; top 36 chains of 214 to
       2,026 flops, 2,058 cycles
   * - ``reset-xcheck``, ``reset-xcheck-rev2``
     - ``STATUS`` reads 0x2 after both resets, from all X; 600 core and 40
       register cycles checked
   * - ``flat-timing``
     - func: setup +23.4 ps at SS, hold +12.7 ps at FF; scan_shift: hold
       +35.8 ps at SS and +12.7 ps at FF
   * - ``targets``
     - utilization 62.0%, channels 10.01 to 10.07 um, SLVT 18.2% / 2.4% /
       16.3%, clock skew across the levels 27.6 ps (at most 30)
   * - ``boundary-cuts``, ``boundary-cuts-rev2``
     - no top cut too close to a partition cut on V1 to V6
   * - ``top-ir``, ``top-ir-rev2``, ``targets-ir``
     - top 0.97% VDD and 0.80% VSS; with the partition's own, 1.43% and
       1.35% (at most 3%)

The memory clock check of ``make bench`` (``runs/mutants.rst``) was added
after ``90a02c5`` and is not part of this run; it passed in CI at
``a5746f7``.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` in the release run's checkout, with ``HANDOFF_SIGNOFF``
naming the run's sign-off folder, wrote the views of both levels in both
revisions and their listing, ``runs/handoff-views.rst``.

Before and after
~~~~~~~~~~~~~~~~

The table below is generated by ``scripts/release_compare.py`` from the
sign-off reports and final DEFs of release 1.0's release run (``31fe7b3``)
and this run (``90a02c5``)::

   python3 scripts/release_compare.py --before RELEASE_1_0_BUILD --after build \
       --before-name "release 1.0 (31fe7b3)" --after-name "release 1.1 (90a02c5)" \
       --output runs/release-1.1-compare.rst

Clock gates count the ICG cells in each level's final DEF: 12 in the
partition in release 1.0, 45 in release 1.1 (33 at the memories). The top
has none of its own. The top's macros are its eight partitions, so their
power sits in the top's macro row, and its cell count includes them. Cells
leave out physical-only cells (taps, fill and decap) and count the
macros.

.. include:: release-1.1-compare.rst

The memory figures are estimates on the memories' typical-only models,
which charge 1.345 pJ for every edge at ``rclk`` and ``wclk`` whether or not
the memory is enabled. Almost all of the saving, 113.3 of 113.7 mW a
partition, is those models' charge for edges that the gates now hold back.
The specification's fixed 2.5 and 1.2 mW per macro (41.2 mW a partition)
stays in both figures. A compiled memory charges little for an edge while
it is disabled, so with one the gates would keep mostly the clock tree's
load at the macro pins (the partition's clock-tree power fell by 0.6 mW)
and the memory's own clock input, which these models do not give apart.

First release run
-----------------

Release 1.1 gates each memory's clocks by its enables (run record
depth_partition-09). The release candidate was commit ``91e2883``. It was
cloned into a fresh folder beside the project's others, with ``build/`` a
link to an empty folder, and ``make signoff`` rebuilt every level from
synthesis to GDS, the revision-2 ECO included, then ran the sign-off
command once a configuration, one at a time and with ``--record``. The run
started at 15:27:57 UTC. It shared the machine with a quick top run of the
same layout (``--only`` twelve timing, power and layout groups), the
working tree's own checks, and a second draw of the top's DRC (below), so
its times are longer than a run alone. It was stopped at 17:31 UTC, 8
minutes into the revision-2 top's run, once the two failures below were
understood: that run judges the same top layout, and the own checks that
would have followed do not decide a verdict.

Its verdicts
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict line
     - Failures
     - Time of its longest check
   * - ``depth_partition``
     - ``SIGNOFF PASS depth_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
     - none
     - 736 s (``mutants``)
   * - ``kilim_dpu``
     - ``SIGNOFF FAIL kilim_dpu (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record``
     - ``drc``: one marker
     - 4812 s (``routing``)
   * - ``depth_partition_rev2``
     - ``SIGNOFF FAIL depth_partition_rev2 (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record``
     - ``faults``: error on the clean copy
     - 708 s (``mutants``)
   * - ``kilim_dpu_rev2``
     - stopped after ``frozen`` (4 of 4) and ``gatesim`` (20 of 20) had passed
     - not judged
     - -

``lock`` passed in every run that reached it. ``signoff/pending`` was empty.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3226 s
           fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (146.70, 87.59) in kilim_dpu; stock blocks have none
           note: the deck ran on 368 of the die's 1836 windows; --seed draws others

   ERROR faults       0 of 1 items passed, 4 s
           error pin_on_wrong_side: the command fails without the fault: FLOORPLAN CHECK FAIL: 2 targets missed

Its main figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``depth_partition``
     - ``kilim_dpu``
     - ``depth_partition_rev2``
   * - Setup slack, SS (ps)
     - +30.7
     - +88.4
     - +12.2
   * - Hold slack, FF (ps)
     - +12.5
     - +13.6
     - +12.5
   * - Power on the workload (mW), goal
     - 66.1, at most 80
     - 551.1, at most 680
     - 66.2, at most 80
   * - Macros' part of the power (mW)
     - 50.0
     - 528.9
     - 50.0
   * - Static drop, VDD and VSS (%)
     - 0.46, 0.55
     - 0.85, 0.66
     - 0.46, 0.55
   * - Die area (um2)
     - 13,537
     - 176,178
     - 13,537
   * - ECO cells added, moved
     -
     -
     - 126, 0

Release 1.0's figures, from its release run, were 179.8 mW (macros 163.3),
1,461.7 mW (macros 1,438.4) and 179.9 mW, with drops of 0.47% and 0.43% in
the partition and 1.22% and 1.04% at the top.

The top's DRC marker
~~~~~~~~~~~~~~~~~~~~

A shape probe of the release GDS around (146.70, 87.59) (KLayout, V4, M4
and M5 within 0.3 um) showed two V4 cuts on one x, 24 nm apart: one at
y = 87.552 to 87.576 um inside ``depth_partition``, where the partition's
wire from its M4 pin climbs to M5, and one at y = 87.600 to 87.624 um
drawn by the top's router, which reached the same pin on M5 and dropped to
an M4 wire on the next track. The partition's abstract held its metal near
the edges but none of its via cuts, so the top's router could not see the
partition's cut. The second draw of the top's DRC (``--seed 2``, started at
15:36 UTC on the same layout, 76 minutes) found the same marker and no
other:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4583 s
           fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (146.70, 87.59) in kilim_dpu; stock blocks have none

The partition's abstract now holds its cuts near its edges
(``scripts/add_cut_obstructions.py``: 2,493 V4, 5,392 V3 and 1,693 V5 cuts
within 2 um of the edge, and 16 V2 cuts within 0.1 um), and the top was
routed again with it. The sign-off DRC samples windows, so the class was
also checked on the whole die by an own check, ``make boundary-cuts``
(``scripts/check_boundary_cuts.py``), which measures every pair of a top
cut and a partition cut on V1 to V6 with the deck's spacings. On the
release GDS it failed with the one pair above:

.. code-block:: text

   cuts: V4 206448 top cuts, 679224 in 8 depth_partition copies, 1 pairs closer than 33 nm; first at (146.700, 87.588)
   CUTS FAIL

and on the top routed with the new abstract it passed with no pair on any
layer.

The revision-2 fault check
~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision-2 configuration plants a fault (a pin moved to the wrong
side) and expects the project's floorplan check to catch it; the command
first runs that check on a clean copy, and there it failed: chain 2 of the
ECO layout ended after 384 flops and 506 flops were on no chain. The check
traces a chain through buffers and inverters, but repair had put a clock
inverter (``CKINVDCx20``) on the chain after ``g_lane[3].u_lane.copy_x[12]``,
which the pattern did not take. The chain shifts: the revision-2 scan
simulation (``make scan-shift-rev2``) passed on the same netlist with 890
flops in each chain. The same check passed on release 1.0's ECO layout, so
no chain there ran through such a cell, and the revision-1 configuration
runs it on the placed database, before the repair that adds them. Both tracers (``scripts/check_floorplan.py`` and
``scripts/trace_scan_chains.py``) now follow ``CKINV`` cells too, and the
check passes on the ECO layout with four chains of 890 flops.

After the fixes
~~~~~~~~~~~~~~~

The fixes are commits ``a4c8b61`` (abstract and cut check) and
``9b3f49b`` (chain tracers). The partition's layout and GDS are unchanged
by them (the same sha256 as in the release run); its abstract and the
top's layout change. In the working tree at ``9b3f49b``, one run at a time
with ``--record``:

.. code-block:: text

   SIGNOFF PASS depth_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  power        4 of 4 items passed, 3081 s
   PASS  drc          3 of 3 items passed, 3210 s
   PASS  ir           2 of 2 items passed, 4269 s
   PASS  routing      6 of 6 items passed, 5145 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kilim_dpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top routed again has the figures of the release run's top: setup
+88.4 ps, hold +13.6 ps, 551.1 mW (macros 528.9, clock tree 5.0), drop
0.85% and 0.66%. The revision-2 partition's fault check alone (``--only
faults``) passed on the ECO layout. The own checks of both revisions, the
ECO's equivalence and the two tops' comparison passed there too
(``runs/own-checks.rst``), among them ``make boundary-cuts`` with no pair
on the new top, and ``make targets-ir`` at 1.43% and 1.35% across both
levels. ``runs/signoff.csv`` holds the two rows of these runs; the
revision-2 rows are still release 1.0's.

Not run then: whole sign-off runs of the revision-2 partition and the
revision-2 top at the mended commit, a second DRC draw on the new top
layout, and the hand-off views of release 1.1. All of them came from the
release run of ``90a02c5`` (`Release run`_).

Before and after, as it stood then
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock gates: 45 a partition (12 in release 1.0, 33 added at the memories),
none at the top. The power of the partition by part, in mW, release 1.0
and 1.1: macros 163.3 and 50.0, combinational 8.1 and 8.2, sequential 5.3
and 5.4, clock tree 3.1 and 2.5, leakage within these 2.3 and 2.3; at the
top 1,461.7 and 551.1 with macros 1,438.4 and 528.9. Placed cells in the
partition 30,569 and 31,273, in the revision-2 partition 30,718 and 31,399
(standard cells only, as ``make targets`` counts them; the generated
table counts the 17 macros too). The generated table for all four
configurations is in `Before and after`_ of the release run.
