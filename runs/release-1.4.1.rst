Release 1.4.1: the release run
==============================

Release 1.4.1 mends three legal sequences in which release 1.4 lost data at
its ports, times the memories at 10% in the flat timing, and builds the
top's ``reg_clk`` tree on a bound of its own (run records top-mend-01 and
kilim_dpu-11). The partition is unchanged. The top was laid out again.

Release runs
------------

A first release run, of ``c0b1e2d``, started at 06:22:05 UTC in a clean
clone with ``build/`` linked to an empty folder. Its partition sign-off
gave ``SIGNOFF PASS`` (29 passed). It was stopped at 07:26 UTC in the top's
sign-off, because that layout's ``reg_clk`` spread of 30.004 ps missed the
project's bound of 30 ps, which the own check ``targets`` passed only at its
rounding (run record kilim_dpu-11). A second DRC draw beside it was stopped
with it.

The release run was then started again, of ``27e7686``, in a fresh clone
with ``build/`` linked to an empty folder, at 07:27:19 UTC. ``make
signoff`` rebuilt every level from synthesis to GDS, the revision-2 ECO
included, in 18 minutes, and then ran the sign-off command once a
configuration, one at a time and with ``--record``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict line
     - Run, UTC
   * - ``depth_partition``
     - ``SIGNOFF PASS depth_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
     - 07:45:46 to 08:14:28
   * - ``kilim_dpu``
     - ``SIGNOFF PASS kilim_dpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
     - 08:14:35 to 10:34:01
   * - ``depth_partition_rev2``
     - ``SIGNOFF PASS depth_partition_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record``
     - 10:34:15 to 10:54:29
   * - ``kilim_dpu_rev2``
     - running at this record's commit
     - from 10:54:36

The top's sign-off took 2 hours 19 minutes, against 64 minutes in release
1.4, because the CI run, the early own checks and the second DRC draw ran
beside it; its ``routing`` check alone took 8,360 s. The revision-2 top's
sign-off had started when this record was committed, and ``make
signoff`` runs the own checks, the hand-off and its checks after it, so
the run had not ended and release 1.4.1 is not signed off yet.
``runs/signoff.csv`` holds the three finished runs' figures, and its
``kilim_dpu_rev2`` rows are still release 1.4's.

The partition's figures are release 1.4's to the last digit (setup
0.008909 ns, hold 0.01203 ns, 73.76 mW, 279,451.617 um of wire, drop
0.349%), as its RTL, constraints and flow are, and so are the revision-2
partition's (setup 0.00762 ns, hold 0.011194 ns, 73.81 mW, 109 ECO cells
added, none moved). The top's figures, at SS
for setup and FF for hold, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +43.0
     - +159.6
     - +210.0
     - +38.2
     - +21.9
     - +13.6
   * - ``scan_shift``
     - +5,248.6
     - +5,461.5
     - +5,582.5
     - +38.2
     - +21.9
     - +13.6

In release 1.4 the top gave +33.2 ps and +13.1 ps in ``func``. The top
draws 615.35 mW (615.16 mW in release 1.4) and drops 1.39% on its worst
rail (1.15%), with no router violation and no DRC marker in its draw:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 8360 s
   figures: ... power_mw=615.35 period_ns=0.6666 setup_slack_ns=0.043005 hold_slack_ns=0.013605 timed_endpoints=34744 ...
   SIGNOFF PASS kilim_dpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Before and after
~~~~~~~~~~~~~~~~

The figures that ``--record`` wrote to ``runs/signoff.csv`` for the top,
release 1.4's run of ``00f5768`` against this run (the partition's and
the revision-2 partition's rows are the same in both):

.. list-table::
   :header-rows: 1

   * - ``kilim_dpu``
     - Release 1.4
     - Release 1.4.1
   * - setup slack (ns)
     - 0.03322
     - 0.043005
   * - hold slack (ns)
     - 0.013088
     - 0.013605
   * - power (mW)
     - 615.16
     - 615.355
   * - synthesized cells
     - 22,310
     - 22,317
   * - cell area (um2)
     - 4,696.99
     - 4,788.35
   * - wire length (um)
     - 277,401
     - 275,876
   * - timed endpoints
     - 34,740
     - 34,744

Mutants
~~~~~~~

The partition's survivors are 3, 8, 30, 108 and 109 and the top's 20, 28,
94, 98, 101 and 110, release 1.4's list (``runs/mutants.rst``).

Own checks
~~~~~~~~~~

``make eco-equiv eco-top-same own-checks own-checks-rev2`` ran on the
release run's build in its checkout, beside the top's sign-off, from
09:43:04 to 10:01:04 UTC, and every target passed. ``make signoff`` runs
the same targets again after the four sign-off runs.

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
     - 0 failures at ``reg_clk`` 10, 23.3, 30 and 56.8 ns (1,662 to 9,243
       trials a period)
   * - ``equiv-partition``, ``equiv-top``
     - both layout netlists equivalent to the RTL
   * - ``scan-shift``, ``scan-shift-rev2``
     - every chain from the listings: partition 902 to 903 flip-flops, top
       215 to 1,002 (1,003 in revision 2)
   * - ``reset-xcheck``, ``reset-xcheck-rev2``
     - passed
   * - ``flat-timing``
     - 136 memories at 10%; func setup +18.9 ps at SS, hold +12.7 ps at FF;
       scan_shift setup +5,243.5 ps at SS, hold +12.7 ps at FF
   * - ``targets``
     - utilization 62.5%, channels 10.01 to 10.07 um, SLVT 25.2% / 7.2% /
       23.0% (partition, top, block), skew across the levels 19.5 ps for
       ``clk`` and 4.3 ps for ``reg_clk`` (at most 30)
   * - ``boundary-cuts``, ``boundary-cuts-rev2``
     - no top cut too close to a partition cut
   * - ``targets-ir`` (with ``top-ir``), run after the top's sign-off
     - top 1.24% VDD and 1.70% VSS; with the partition's own, 1.59% and
       2.04% (at most 3%)

.. code-block:: text

   flat: 136 memories derated by 10%
   flat: func SS paths from the memories setup 243.4 ps, hold 178.9 ps
   flat: func SS setup 18.9 ps, hold 34.7 ps
   targets: pass clock skew, clk              insertion depth_partition 389.4 to 408.9 (mean 396.6), kilim_dpu 395.2 to 408.6 (mean 402.3) ps, skew 19.5 ps across the levels, at most 30
   targets: pass clock skew, reg_clk          insertion kilim_dpu 150.3 to 154.6 (mean 153.7) ps, skew 4.3 ps across the levels, at most 30

Layout pictures
---------------

``make doc-images`` in the release checkout, on its build, drew the four
pictures. The two of the top are pixel for pixel the ones committed with
this record, which a working build of the same commit drew, and the two of
the partition are pixel for pixel release 1.4's (``compare -metric AE``
gives 0 differing pixels).

CI
--

``.ci/run`` in a clean clone of ``27e7686``, with ``build/`` linked to an
empty folder and ``HOME`` an empty folder, ran ``make ci`` at a lowered
priority beside the release run from 07:28:04 to 08:16:17 UTC (48
minutes) and passed (``ci: done``, exit 0). Its run of ``c0b1e2d`` beside
the first release run had passed from 06:22:15 to 07:02:00 UTC.

What was not run or checked
---------------------------

- The revision-2 top's sign-off, and after it ``make signoff``'s own
  checks, hand-off, hand-off SDC check, endpoint check and model check, had
  not finished at this commit. The own checks of both revisions passed in
  the earlier run on the same build, which does not stand in for the
  hand-off checks.
- The second DRC draw of the new top was started beside the run and
  stopped, so the top's DRC rests on the run's own draw of 368 of 1,836
  windows.
- The model check compares each port's worst slack, under the hand-off
  SDC's drivers and loads only.
- No simulation with back-annotated delays was run, and the scan capture
  cycle was not simulated.
