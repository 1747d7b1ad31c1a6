Release 1.4.1: the release run
==============================

Release 1.4.1 mends three legal sequences in which release 1.4 lost data at
its ports, times the memories at 10% in the flat timing, and builds the
top's ``reg_clk`` tree on a bound of its own (run records top-mend-01 and
kilim_dpu-11). The partition and the revision-2 ECO are unchanged, and the
top was laid out again. Its release run, of ``ae02f78``, gave ``SIGNOFF
PASS`` at every level of both revisions, and every own check, the hand-off
and its checks passed. Power is 73.8 mW a partition and 615.4 mW the block
(615.8 mW in revision 2), within 80 and 680 mW, and the bench gave 4
samples a cycle and a latency of 11 cycles, cycle-exact with the reference
model.

Release runs
------------

A first release run, of ``c0b1e2d``, started at 06:22:05 UTC on
2026-12-26 in a clean clone with ``build/`` linked to an empty folder. Its
partition sign-off gave ``SIGNOFF PASS`` (29 passed). It was stopped at
07:26 UTC in the top's sign-off, because that layout's ``reg_clk`` spread
of 30.004 ps missed the project's bound of 30 ps, which the own check
``targets`` passed only at its rounding (run record kilim_dpu-11).

A second release run, of ``27e7686``, started at 07:27:19 UTC in a fresh
clone with ``build/`` linked to an empty folder. It gave ``SIGNOFF PASS``
for ``depth_partition`` (29 passed, 07:45:46 to 08:14:28),
``kilim_dpu`` (29 passed, 08:14:35 to 10:34:01) and
``depth_partition_rev2`` (30 passed, 10:34:15 to 10:54:29). The own checks
of both revisions, run on its build in its checkout beside the top's
sign-off from 09:43:04 to 10:01:04 UTC, all passed. The session that ran it
ended during the revision-2 top's sign-off, which stopped the run, so it
gave no ``kilim_dpu_rev2`` verdict, no hand-off checks and no final line.
Its figures are used below only where this run's are compared with them.

The release run was then made again, of ``ae02f78``. Between ``27e7686``
and ``ae02f78`` only documents, records and layout pictures changed
(``git diff --stat 27e7686 ae02f78`` lists ``README.rst``, ``doc/``,
``doc/images/`` and ``runs/`` only; ``runs/signoff.csv`` is written by
sign-off's ``record`` check, which compares nothing with it), so both
commits build the same design with the same flow and checks. Commit ``ae02f78`` was cloned into a fresh folder, with
``build/`` a link to an empty folder, and ``make signoff`` rebuilt every
level from synthesis to GDS, the revision-2 ECO included, ran the sign-off
command once a configuration, one at a time and with ``--record``, then
the own checks of both revisions, then wrote the hand-off and ran its
checks. It started at 11:36:52 UTC and ended at 18:17:25 UTC (6 hours
41 minutes) with ``signoff: every run passed`` (exit 0). Synthesis, layout, the ECO
and the views took 14 minutes, the four sign-off runs 5 hours 34 minutes
(each top's ``routing`` check about 2.5 hours), and the own checks, the
hand-off and its checks 53 minutes. The top's
final DEF is the same file as the second run's (the same sha256).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict line
     - Run, UTC
     - Longest check
   * - ``depth_partition``
     - ``SIGNOFF PASS depth_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
     - 11:50:42 to 12:08:58
     - 1090 s (``mutants``)
   * - ``kilim_dpu``
     - ``SIGNOFF PASS kilim_dpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
     - 12:09:03 to 14:32:58
     - 8632 s (``routing``)
   * - ``depth_partition_rev2``
     - ``SIGNOFF PASS depth_partition_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record``
     - 14:33:09 to 14:54:40
     - 1270 s (``mutants``)
   * - ``kilim_dpu_rev2``
     - ``SIGNOFF PASS kilim_dpu_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record``
     - 14:54:47 to 17:24:30
     - 8978 s (``routing``)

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
     - +43.0, +13.6
     - +5,248.6, +13.6
     - 615.35
     - 1.39%
     - 34,744
   * - ``depth_partition_rev2``
     - +7.6, +11.2
     - +4,252.1, +11.2
     - 73.81
     - 0.36%
     - 18,304
   * - ``kilim_dpu_rev2``
     - +45.3, +13.6
     - +5,248.6, +13.6
     - 615.76
     - 1.39%
     - 34,744

``depth_partition_rev2`` counts 109 ECO cells (``eco_cells=109``) and
``kilim_dpu_rev2`` none. The top's slacks at every corner, in ps, from
the same reports:

.. list-table::
   :header-rows: 1

   * - Configuration and mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``kilim_dpu``, ``func``
     - +43.0
     - +159.6
     - +210.0
     - +38.2
     - +21.9
     - +13.6
   * - ``kilim_dpu``, ``scan_shift``
     - +5,248.6
     - +5,461.5
     - +5,582.5
     - +38.2
     - +21.9
     - +13.6
   * - ``kilim_dpu_rev2``, ``func``
     - +45.3
     - +159.6
     - +210.0
     - +38.2
     - +21.9
     - +13.6
   * - ``kilim_dpu_rev2``, ``scan_shift``
     - +5,248.6
     - +5,461.5
     - +5,582.5
     - +38.2
     - +21.9
     - +13.6

``lock`` passed in every run, and ``signoff/pending`` was empty.
``record`` wrote each run's figures to ``runs/signoff.csv``. The
partition's and the revision-2 partition's figures are release 1.4's to
the last digit, as their RTL, constraints and flow are, and each figure of
the second run's three verdicts is the same in this run, except the time
that the RTL simulation took. The bench of every
run ran the sustained workload at the bench's ``period_ns`` of 0.6666
(``bench_samples_per_cycle=4``, ``bench_latency_cycles=11``).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5807 s
           note: the deck ran on 368 of the die's 1836 windows; --seed draws others
           note: 400506 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 7056 s
   PASS  routing      6 of 6 items passed, 8632 s
   figures: ... power_mw=615.35 period_ns=0.6666 setup_slack_ns=0.043005 hold_slack_ns=0.013605 timed_endpoints=34744 ...
   SIGNOFF PASS kilim_dpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ...
   figures: ... power_mw=615.76 period_ns=0.6666 setup_slack_ns=0.045333 hold_slack_ns=0.013605 timed_endpoints=34744 ... eco_cells=0
   SIGNOFF PASS kilim_dpu_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

Before and after
~~~~~~~~~~~~~~~~

The figures that ``--record`` wrote to ``runs/signoff.csv`` for the top in
both revisions, release 1.4's run of ``00f5768`` against this run. No
build of release 1.4 was kept, so ``scripts/release_compare.py`` was not
run; the partitions' rows are the same in both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kilim_dpu``, release 1.4
     - ``kilim_dpu``, release 1.4.1
     - ``kilim_dpu_rev2``, release 1.4
     - ``kilim_dpu_rev2``, release 1.4.1
   * - setup slack (ns)
     - 0.03322
     - 0.043005
     - 0.03322
     - 0.045333
   * - hold slack (ns)
     - 0.013088
     - 0.013605
     - 0.013088
     - 0.013605
   * - power (mW)
     - 615.16
     - 615.355
     - 615.561
     - 615.756
   * - synthesized cells
     - 22310
     - 22317
     - 22310
     - 22317
   * - cell area (um2)
     - 4696.99
     - 4788.35
     - 4696.99
     - 4788.35
   * - wire length (um)
     - 277401
     - 275876
     - 277401
     - 275876
   * - timed endpoints
     - 34740
     - 34744
     - 34740
     - 34744

Mutants
~~~~~~~

The partition's survivors are 3, 8, 30, 108 and 109 and the top's 20, 28,
94, 98, 101 and 110 (``mutants`` passed in each run), release 1.4's list.
None lies in ``stream_input`` or ``register_block``. Each is traced in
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
       RTL (``EQUIVALENT``)
   * - ``eco-top-same``
     - the revision-2 top's layout is the revision-1 top's: 0 components
       added, removed or moved, the same sha256
   * - ``bench``, ``bench-fill-edit``
     - all 11 runs of both revisions passed with the internal checks, and
       both bounds one cycle too small failed, as they must
   * - ``apply-reset-sweep``
     - 0 failures at ``reg_clk`` 10, 23.3, 30 and 56.8 ns (1,662, 3,816,
       4,902 and 9,243 trials; in each, every trial was answered again or
       ended with ``CONFIG_LOST`` after the core had lowered its
       acknowledge)
   * - ``equiv-partition``, ``equiv-top``
     - both layout netlists equivalent to the RTL
   * - ``scan-shift``, ``scan-shift-rev2``
     - every chain from the listings: partition 902 to 903 flip-flops, top
       215 to 1,002 (1,003 in revision 2)
   * - ``reset-xcheck``, ``reset-xcheck-rev2``
     - 600 core and 40 register cycles from all X, none failed
   * - ``flat-timing``
     - 136 memories at 10%; func setup +18.9 ps at SS, hold +12.7 ps at FF;
       scan_shift setup +5,243.5 ps at SS, hold +12.7 ps at FF
   * - ``targets``
     - utilization 62.5%, channels 10.01 to 10.07 um, SLVT 25.2% / 7.2% /
       23.0% (partition, top, block), skew across the levels 19.5 ps for
       ``clk`` and 4.3 ps for ``reg_clk`` (at most 30)
   * - ``boundary-cuts``, ``boundary-cuts-rev2``
     - no top cut too close to a partition cut
   * - ``top-ir``, ``top-ir-rev2``, ``targets-ir``
     - top 1.24% VDD and 1.70% VSS; with the partition's own, 1.59% and
       2.04% (at most 3%)

.. code-block:: text

   same-layout: PASS, the files are the same (sha256 96a59d07490efad2)
   apply-reset-sweep: reg_clk 10 ns PASS in 1.5 s: 1662 trials, 826 answered again, 836 ended with CONFIG_LOST after the core lowered its acknowledge, 0 failures
   flat: 136 memories derated by 10%
   flat: func SS paths from the memories setup 243.4 ps, hold 178.9 ps
   flat: func SS setup 18.9 ps, hold 34.7 ps
   flat: func FF setup 189.2 ps, hold 12.7 ps
   targets: pass clock skew, clk              insertion depth_partition 389.4 to 408.9 (mean 396.6), kilim_dpu 395.2 to 408.6 (mean 402.3) ps, skew 19.5 ps across the levels, at most 30
   targets: pass clock skew, reg_clk          insertion kilim_dpu 150.3 to 154.6 (mean 153.7) ps, skew 4.3 ps across the levels, at most 30
   targets: pass IR drop, drop/VSS            1.70% kilim_dpu + 0.33% depth_partition = 2.04%, at most 3%

Hand-off and its checks
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` wrote the hand-off of both levels in both revisions
(``build/handoff/views.rst``), each scan chain listing judged against the
final DEF that its configuration's sign-off judged. ``make handoff-sdc``,
whose files the hand-off copies, had been run in the release checkout
beside the revision-2 sign-off runs, from 14:40:29 to 15:03:55 UTC, so ``make
signoff`` found its files up to date. The checks then ran in the same
``make signoff``:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``handoff-sdc-check``
     - ``PASS``: 24 of 24 cases (both modes at SS, TT and FF, four
       configurations) within 1 ps of sign-off's worst setup and hold, no
       unconstrained endpoint; largest difference +0.133 ps (the partition's ``scan_shift`` setup at TT, 4,307.340 against 4,307.207 ps)
   * - ``handoff-sdc-endpoints``
     - ``PASS``: 24 of 24 cases, 18,300 endpoint slacks of the partition
       (18,304 in revision 2) and 34,733 of the top in each, largest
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
     - -1.070 ps, ``scan_out[16]`` hold
     - -0.634 ps, ``scan_out[31]`` hold
     - -0.580 ps, ``scan_out[16]`` hold

.. code-block:: text

   handoff-sdc: depth_partition scan_shift TT setup 4307.340 ps (sign-off 4307.207, +0.133), hold 19.673 ps (sign-off 19.664, +0.009), 0 unconstrained (...): pass
   handoff-sdc: kilim_dpu_rev2 func SS setup 45.418 ps (sign-off 45.333, +0.085), hold 38.231 ps (sign-off 38.213, +0.018), 0 unconstrained (...): pass
   handoff-sdc-check: PASS (misses only where listed in signoff/pending)
   handoff-sdc: kilim_dpu.rev2.scan_shift.TT: 34733 endpoint slacks compared, largest setup difference -0.001 ps at u_register_block.bin_first[10]$_DFFE_PP_/D, ...
   handoff-sdc-endpoints: PASS
   model: depth_partition.rev2.scan_shift.ss: 1131 ports, 2260 slacks compared, 2 untimed in both, 0 port-to-port paths, largest difference -1.608 ps at fw_twiddle[2] setup, 0 misses: pass
   model-check: PASS
   model-check-edit: PASS (the check failed on the edited view)
   signoff: every run passed

The hand-off SDC's mean clock arrivals, which its port delays count from,
are in the *Integration notes*, section Hand-off constraints. While the
revision-2 sign-off ran, ``make model-check`` and ``make
handoff-sdc-check`` were also run on the second run's build of the same
layouts, to draft the documents; every figure in this record was then read
from this run's own reports and log.

Second DRC draw
---------------

``signoff run signoff/kilim_dpu.toml --only drc --seed 2 -j 4``, at the
lowest priority, on the release checkout's top, with its own ``--out``,
judged 368 other windows from 11:45:55 to 13:57:01 UTC, beside the release
run's partition and top sign-off:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7862 s
           note: the deck ran on 368 of the die's 1836 windows; --seed draws others
           note: 394833 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL kilim_dpu (not signed off): 1 passed; not run: lock, design, ...

Layout pictures
---------------

``make doc-images`` in the release checkout, on its build, drew the four
pictures in ``doc/images/`` again after the run. Each is pixel for pixel
the committed one (``compare -metric AE`` gives 0 differing pixels); only
the files' metadata differ, so the committed pictures stand.

CI
--

``.ci/run`` in a clean clone of ``ae02f78``, with ``build/`` linked to an
empty folder and ``HOME`` an empty folder, ran ``make ci`` at the lowest
priority beside the release run, during the revision-2 sign-off runs, from
14:40:29 to 15:21:32 UTC (41 minutes), and passed (``ci: done``, exit 0).
Its run of ``27e7686`` beside the second release run had passed from
07:28:04 to 08:16:17 UTC, and of ``c0b1e2d`` beside the first from
06:22:15 to 07:02:00 UTC.

What was not checked
--------------------

- The sign-off DRC is sampled: 36 of 152 windows a partition, 368 of 1,836
  at the top in each draw.
- The model check compares each port's worst slack, under the hand-off
  SDC's drivers and loads only.
- The partition's setup slack is +8.9 ps (+7.6 ps in revision 2), on the
  path from ``dl_pixel`` into the background memory's address, which rests
  on the memory's typical-only view.
- The own check ``targets`` takes the clock spreads from arrivals rounded
  to 0.1 ps.
- No simulation with back-annotated delays was run, and the scan capture
  cycle was not simulated.
