Release 1.4: the release run
============================

Release 1.4 closes the block at 1.5 GHz (``clk`` at 0.6666 ns in ``func``)
in both revisions, with the RTL retimed inside the 11-cycle pipeline (run
records speed-grade-01 to speed-grade-03). Its release run, of ``00f5768``, gave ``SIGNOFF PASS`` at every level of
both revisions, and every own check, the hand-off and its checks passed.
Power is 73.8 mW a partition and 615.2 mW the block (615.6 mW in revision
2), within 80 and 680 mW, and the bench gave 4 samples a cycle and a
latency of 11 cycles, cycle-exact with the reference model.

Release runs
------------

A first release run, of ``2e12c32``, started at 14:00:00 UTC in a clean
clone with ``build/`` linked to an empty folder. Its four sign-off runs
gave ``SIGNOFF PASS``, every own check passed, and the hand-off SDC check
and the endpoint check passed. The machine was shut down while its model
check ran, and the run's build folder and logs were lost with it, so it
gave no final line and no model check. Its figures are not used below,
except in the before-and-after tables, whose source is named there.

The release run was then made again, of ``00f5768``. Between ``2e12c32``
and ``00f5768`` only documents, records and layout pictures changed
(``git diff --stat 2e12c32 00f5768`` lists ``doc/``, ``runs/`` and
``doc/images/`` only), so both commits build the same design with the
same flow and checks. Commit ``00f5768`` was cloned into a fresh folder
beside the project's others, with ``build/`` a link to an empty folder,
and ``make signoff`` rebuilt every level from synthesis to GDS, the
revision-2 ECO included, ran the sign-off command once a configuration,
one at a time and with ``--record``, then the own checks of both
revisions, then wrote the hand-off and ran its checks. It started at
17:55:25 UTC and ended at 20:58:57 UTC (3 hours 4 minutes) with ``signoff: every run passed`` (exit 0). Every layout stage
took about ten minutes in all; the sign-off command took the rest.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict line
     - Run, UTC
     - Longest check
   * - ``depth_partition``
     - ``SIGNOFF PASS depth_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
     - 18:03:35 to 18:14:04
     - 625 s (``mutants``)
   * - ``kilim_dpu``
     - ``SIGNOFF PASS kilim_dpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
     - 18:14:09 to 19:18:15
     - 3845 s (``routing``)
   * - ``depth_partition_rev2``
     - ``SIGNOFF PASS depth_partition_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record``
     - 19:18:22 to 19:28:33
     - 603 s (``rtl``)
   * - ``kilim_dpu_rev2``
     - ``SIGNOFF PASS kilim_dpu_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record``
     - 19:28:38 to 20:28:51
     - 3612 s (``routing``)

The figures of each run, from its ``report.json`` (slack in ps, at SS for
setup and FF for hold; drop is sign-off's worst rail):

.. list-table::
   :header-rows: 1

   * - Configuration
     - func setup, hold
     - scan_shift setup, hold
     - Power (mW)
     - Drop
     - Timed endpoints
   * - ``depth_partition``
     - +8.9, +12.0
     - +4,251.4, +12.0
     - 73.76
     - 0.35%
     - 18,300
   * - ``kilim_dpu``
     - +33.2, +13.1
     - +5,266.1, +13.1
     - 615.16
     - 1.15%
     - 34,740
   * - ``depth_partition_rev2``
     - +7.6, +11.2
     - +4,252.1, +11.2
     - 73.81
     - 0.36%
     - 18,304
   * - ``kilim_dpu_rev2``
     - +33.2, +13.1
     - +5,266.1, +13.1
     - 615.56
     - 1.15%
     - 34,740

``depth_partition_rev2`` counts 109 ECO cells (``eco_cells=109``) and
``kilim_dpu_rev2`` none. The partition's worst setup path runs from
``dl_pixel[3]`` into the background memory's ``addr_in[2]``, and its worst
hold path at FF from ``dl_pixel[2]`` into the same memory. At 1.35 GHz every
``clk`` path would have 74.1 ps more.

``lock`` passed in every run, and ``signoff/pending`` was empty.
``record`` wrote each run's figures to ``runs/signoff.csv``; each figure
of the first run's partition and top sign-off, as noted at the time,
is the same in this run (for example the partition's setup slack
0.008909 ns and power 73.76 mW, and the top's 0.03322 ns and 615.16 mW).
The bench of every run ran the sustained workload at the bench's
``period_ns`` of 0.6666, which gives power, throughput and latency at the
new period (``bench_samples_per_cycle=4``, ``bench_latency_cycles=11``).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2624 s
           note: the deck ran on 368 of the die's 1836 windows; --seed draws others
           note: 402124 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 3845 s
   figures: ... power_mw=615.16 period_ns=0.6666 setup_slack_ns=0.03322 hold_slack_ns=0.013088 timed_endpoints=34740 ...
   SIGNOFF PASS kilim_dpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Mutants
~~~~~~~

The partition's survivors are 3, 8, 30, 108 and 109 and the top's 20, 28,
94, 98, 101 and 110 (``mutants`` passed in each run). Each is traced in
``runs/mutants.rst``: all but 108 and 109 are killed by the project's own
bench runs, and those two are equivalent in the states that the top
reaches, by reasoning, not by a proof.

Own checks
~~~~~~~~~~

``make eco-equiv eco-top-same own-checks own-checks-rev2 targets-ir
top-ir-rev2``, as the release run ran them, all passed:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-equiv``
     - the revision-2 partition's layout netlist equivalent to the patched
       RTL (the checker's verdict ``EQUIVALENT``)
   * - ``eco-top-same``
     - the revision-2 top's layout is the revision-1 top's: 0 components
       added, removed or moved, the same sha256
   * - ``bench``, ``bench-fill-edit``
     - every bench run of both revisions passed with the internal checks,
       the memory clock, twiddle fill and background clear checks; the
       workload's fill took at most 754 cycles and readiness 1,538, and the
       bounds 753 and 1,537 each failed, as they must
   * - ``equiv-partition``, ``equiv-top``
     - both layout netlists equivalent to the RTL
   * - ``scan-shift``, ``scan-shift-rev2``
     - every chain of both levels from the scan chain listings: partition
       902 to 903 flip-flops, top 214 to 1,002 (1,003 in revision 2)
   * - ``reset-xcheck``, ``reset-xcheck-rev2``
     - 600 core and 40 register cycles from all X, none failed
   * - ``flat-timing``
     - func: setup +18.9 ps at SS, hold +12.7 ps at FF; scan_shift: setup
       +5,260.8 ps at SS, hold +12.7 ps at FF
   * - ``targets``
     - utilization 62.5%, channels 10.01 to 10.07 um, SLVT 25.2% /
       5.7% / 22.9% (partition, top, block), clock skew across the levels
       25.7 ps (at most 30)
   * - ``boundary-cuts``, ``boundary-cuts-rev2``
     - no top cut too close to a partition cut
   * - ``top-ir``, ``top-ir-rev2``, ``targets-ir``
     - top 1.17% VDD and 1.59% VSS; with the partition's own, 1.52% and
       1.92% (at most 3%)

.. code-block:: text

   targets: pass clock skew, clk              insertion depth_partition 394.7 to 420.4 (mean 404.4), kilim_dpu 399.4 to 420.2 (mean 410.9) ps, skew 25.7 ps across the levels, at most 30
   targets: pass IR drop, drop/VSS            1.59% kilim_dpu + 0.33% depth_partition = 1.92%, at most 3%

Hand-off and its checks
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` wrote the hand-off of both levels in both revisions, 62
files (``build/handoff/views.rst``), each scan chain listing judged against
the final DEF that its configuration's sign-off judged. The checks then ran
in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``handoff-sdc-check``
     - ``PASS``: 24 of 24 cases (both modes at SS, TT and FF, four
       configurations) within 1 ps of sign-off's worst setup and hold, no
       unconstrained endpoint; largest difference +0.297 ps (the top's
       ``scan_shift`` setup at TT, 5,474.746 against 5,474.449 ps)
   * - ``handoff-sdc-endpoints``
     - ``PASS``: 24 of 24 cases, 18,300 endpoint slacks of the partition
       (18,304 in revision 2) and 34,729 of the top in each, largest
       difference 0.001 ps; every case's worst setup and hold within
       0.001 ps of sign-off's
   * - ``handoff-sdc-endpoints-edit``
     - the check failed on ``bin_valid``'s output budget 50 ps longer
       (-50.000 ps), as it must
   * - ``model-check``
     - ``PASS``: 24 of 24 cases, largest difference 1.608 ps
       (``fw_twiddle[2]`` setup, the revision-2 partition at SS)
   * - ``model-check-edit``
     - the check failed on a view with one arc of ``bin_valid`` 5 ps longer
       (+5.583 ps at its hold), as it must

The largest difference of each level and corner in the model check, over
both revisions and both modes (view less netlist):

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``depth_partition``
     - -1.608 ps, ``fw_twiddle[2]`` setup (revision 2)
     - -1.249 ps, ``bin_data[68]`` setup (revision 2)
     - -1.201 ps, ``fw_twiddle[14]`` setup (revision 2)
   * - ``kilim_dpu``
     - -1.141 ps, ``scan_out[19]`` hold
     - -0.592 ps, ``scan_out[6]`` hold
     - -0.547 ps, ``scan_out[6]`` hold

.. code-block:: text

   handoff-sdc: kilim_dpu scan_shift TT setup 5474.746 ps (sign-off 5474.449, +0.297), hold 21.088 ps (sign-off 21.123, -0.035), 0 unconstrained (...): pass
   handoff-sdc-check: PASS (misses only where listed in signoff/pending)
   handoff-sdc-endpoints: PASS
   model: depth_partition.rev2.scan_shift.ss: 1131 ports, 2260 slacks compared, 2 untimed in both, 0 port-to-port paths, largest difference -1.608 ps at fw_twiddle[2] setup, 0 misses: pass
   model-check: PASS
   signoff: every run passed

The hand-off SDC's mean clock arrivals, which its port delays count from,
are in the *Integration notes*, section Hand-off constraints.

Before and after
~~~~~~~~~~~~~~~~

The tables below were generated by ``scripts/release_compare.py`` in the
first release run, from the sign-off reports, final DEFs and scan chain
listings of a rebuild of release 1.3's release commit (``9c9e932``) and of
that run's build of ``2e12c32``, and from its hand-off SDC check::

   python3 scripts/release_compare.py --before RELEASE_1_3_BUILD --after build \
       --before-listings RELEASE_1_3_BUILD/checks/scan_listing --after-listings build/checks/scan_listing \
       --handoff-check build/checks/handoff_sdc \
       --before-name "release 1.3 (9c9e932)" --after-name "release 1.4 (2e12c32)" \
       --output runs/release-1.4-compare.rst

Both builds were lost with the machine, so the tables were not generated
again. Their release-1.4 column was checked against this run: the
script, given this run's build as both trees, wrote every figure of that
column, and the whole hand-off table, exactly as committed (0 rows differ).
The release-1.3 column's power and slack figures agree with the run record
*Release 1.3: the release run*.

.. include:: release-1.4-compare.rst

Second DRC draw
---------------

``signoff run signoff/kilim_dpu.toml --only drc --seed 2 -j 6`` on the
release checkout's top, with its own ``--out``, judged 368 other windows
from 17:59:39 to 18:43:14 UTC, beside the release run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2612 s
           note: the deck ran on 368 of the die's 1836 windows; --seed draws others
           note: 395254 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL kilim_dpu (not signed off): 1 passed; not run: lock, design, ...

The first release run's draw with ``--seed 2`` had also passed all three
items.

Layout pictures
---------------

``make doc-images`` in the release checkout, on its build, drew the four
pictures in ``doc/images/`` again. Each is pixel for pixel the committed
one (``compare -metric AE`` gives 0 differing pixels); only the files'
metadata differ, so the committed pictures stand.

The lock and release 1.3
------------------------

``signoff lock`` in a checkout of release 1.3's last commit (``83b6189``)
fails on two of the 41 locked files, ``signoff/depth_partition.limits.toml``
and ``signoff/kilim_dpu.limits.toml``. Their differences from today's lock
are the period (0.7407 against 0.6666 ns), the per-macro power
(``macro_mw`` 2.5 and 1.2 against 2.78 and 1.34 mW, partition file only)
and one comment line above each. In the project's checkout ``signoff lock``
passes: 0 of 41 files changed, no pending row.

CI
--

``.ci/run`` in a clean clone of ``00f5768``, with ``build/`` linked to an
empty folder and ``HOME`` an empty folder, ran ``make ci`` at a lowered
priority beside the release run from 19:01:21 to 19:20:07 UTC (19 minutes)
and passed (``ci: done``, exit 0). A try before it, started with ``env -i``
and only ``PATH`` and ``HOME`` set, stopped in synthesis, which could not
read the kit's Liberty without the machine's ``FLOW_HOME``; CI keeps the
machine's environment, so that try is not a run of CI.

After the documents and records were brought to the release run, ``.ci/run``
ran again the same way in a clean clone of ``281f079``, on its own, from
21:36:59 to 21:58:04 UTC (21 minutes), and passed (``ci: done``, exit 0).

What was not checked
--------------------

- The sign-off DRC is sampled: 36 of 152 windows a partition, 368 of 1,836
  at the top in each of two draws.
- The model check compares each port's worst slack, under the hand-off
  SDC's drivers and loads only.
- The cross-level clock skew is 25.7 ps, inside the project's bound of
  30 ps and above the plan's 20 ps.
- The partition's setup slack is +8.9 ps (+7.6 ps in revision 2), on the
  path from ``dl_pixel`` into the background memory's address, which rests
  on the memory's typical-only view.
- No simulation with back-annotated delays was run, and the scan capture
  cycle was not simulated.
