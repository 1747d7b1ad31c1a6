Kilim-DPU release notes
=======================

Every release of Kilim-DPU was signed off by a release run, which rebuilt
each level of one commit from an empty build folder and ran the sign-off
command once a configuration. Release 1.4.1, at 1.5 GHz (0.6666 ns), is the
latest.

Release 1.4.1
-------------

Release 1.4.1 mends three legal sequences in which release 1.4 lost data at
its ports, in both revisions, and times the memories at 10% in the flat
timing of both levels, as the specification asks. The clock, the locked
limits, the latency of 11 cycles, the ports and their positions, the
outline, the partition and the revision-2 ECO are release 1.4's. The three
changes lie in the top's RTL (README, section RTL freeze, and run record
top-mend-01):

- The load of a configuration clears ``prev_start``. Release 1.4 dropped a
  whole sweep whose first window followed an apply when the last window
  before the apply had the start tag, with no status bit.
- The register port reads ``CONFIG_LOST`` one ``reg_clk`` cycle after the
  acknowledge has fallen and raises the request again when a core reset
  has cut the handshake. Release 1.4 lost such an apply when the reset
  started after the port had seen the acknowledge. ``APPLY_PENDING`` now
  ends one ``reg_clk`` cycle later.
- A window opens only on a valid cycle whose ``smp_frame`` is a multiple of
  4, and a valid cycle outside a window sets ``BURST_ERROR`` when the core
  is ready and armed. In release 1.4 the framing kept the offset of the
  first valid cycle after a core reset in a full-rate stream, and every
  later burst was dropped.

The reference model follows the mended rules, and the bench gained the
sections that show each defect (run ``apply``) and the run ``reframe``.
Each failed on release 1.4's RTL and passes now. The own check ``make
apply-reset-sweep`` sweeps a core reset over the handshake at ``reg_clk``
periods of 10 to 56.8 ns, which the testbench's fixed 100 MHz cannot. The
interface and the integration notes give the mended rules, with ten
statements on resets, the register port, the bins and the legal order
corrected or added.

The top was laid out again for the new RTL, with its ``reg_clk`` tree
built in a call of its own under a 10 ps skew bound, which put the spread
of ``reg_clk``'s 215 registers at 4.4 ps (30.004 ps when built with
``clk``). The revision-2 top takes the new top's layout unchanged, as
before. The flat timing of both levels derates the 136 memories by 10% and
fails unless it finds all of them. The worst path out of a memory reads
+243.4 ps at SS in the release run, and the worst slacks of the flat
timing, +18.9 ps setup and +12.7 ps hold, pass no memory.

A first release run, of ``c0b1e2d``, was stopped in the top's sign-off,
because that layout's ``reg_clk`` spread of 30.004 ps lay over the
project's 30 ps, which the own check ``targets`` had passed only at its
rounding; ``reg_clk`` is now built on a bound of its own (run record
kilim_dpu-11). A second run, of ``27e7686``, passed three of its four
sign-off runs and was cut off with the session during the revision-2
top's. The release run was made again, of ``ae02f78``, which differs from
``27e7686`` in documents, records and pictures only. It rebuilt every level from an
empty build folder, ran the sign-off command once a configuration, then
the own checks of both revisions, and wrote the hand-off and ran its
checks, in 6 hours 41 minutes, and ended with ``signoff: every run passed``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF (ps), func
     - Power (mW), release 1.4 and 1.4.1
   * - ``depth_partition``
     - ``SIGNOFF PASS``, 29 checks passed
     - +8.9, +12.0
     - 73.8, 73.8
   * - ``kilim_dpu``
     - ``SIGNOFF PASS``, 29 checks passed
     - +43.0, +13.6
     - 615.2, 615.4
   * - ``depth_partition_rev2``
     - ``SIGNOFF PASS``, 30 checks passed
     - +7.6, +11.2
     - 73.8, 73.8
   * - ``kilim_dpu_rev2``
     - ``SIGNOFF PASS``, 30 checks passed
     - +45.3, +13.6
     - 615.6, 615.8

``signoff/pending`` was empty, and every own check passed: flat timing
with the memories at 10%, +18.9 ps setup and +12.7 ps hold; the skew
across the levels 19.5 ps for ``clk`` and 4.3 ps for ``reg_clk``; the
top's drop with the partition's own 1.59% VDD and 2.04% VSS; scan shift
from the listings in both revisions; ``make apply-reset-sweep`` at four
``reg_clk`` periods. The hand-off SDC check agreed with sign-off within
0.133 ps in all 24 cases, the endpoint check within 0.001 ps, and the
model check within 1.608 ps; each edit target failed its edited input, as
it must. A second DRC draw of the top, on 368 other windows, passed, and
CI passed from a clean clone of ``ae02f78`` in 41 minutes beside the run.
``runs/release-1.4.1.rst`` gives the record.

The figures of the README come from the release run of ``ae02f78``. The
commits after it change documents and records only. The tag ``v1.4.1``
marks the last commit of release 1.4.1 (see the README, section Releases).

Release 1.4
-----------

Release 1.4 closes the same block at a 1.5 GHz grade: ``clk`` runs at
0.6666 ns in ``func``, and the locked limits changed only in that period and
in the per-macro power that sign-off adds (2.78 mW a 128x64 macro and
1.34 mW the 256x32, scaled from 2.5 and 1.2 mW by the clock). The function,
the latency of 11 cycles, the ports and their positions, the outline, the
partition's macro positions, the register port, the scan ports and the
rules of the revision-2 ECO are release 1.3's. At 1.35 GHz every setup
check against a ``clk`` edge gains 74.1 ps and no hold check moves, so the
release's timing covers both grades; that grade was not run separately.

- The RTL was retimed inside the 11-cycle pipeline, one change at a time,
  each against the path that it fixes (README, section RTL freeze, and run
  records speed-grade-01 and speed-grade-02). The background memory is read
  a cycle earlier from the ``dl_*`` ports and its word registered, each bin
  memory's enables are registers beside its clock gates, the partition
  registers its strap ``side``, and the twiddle engine stages each
  multiply's operands outside its digit loop. A frame group's fill grew from
  662 to 754 cycles and readiness after a load from 1,354 to 1,538 cycles,
  against the interface's 1,024 and 2,048.
- Synthesis reads SLVT cells beside LVT, with a leakage price on the SLVT
  twins, so that the partition keeps the frozen outline's 62% (62.5%).
  Placement repairs to a 25 ps margin, the clock stage to 15 ps, and the
  registers where the revision-2 ECO lands keep 30 ps more. The partition's
  tree is built under a skew bound of 12 ps, and the top balances the
  middles of both levels' register spreads (run record speed-grade-03).
- The revision-2 ECO buffers an added register's data at the old net's
  driver and puts back start cells that repair shifted, so it adds 109
  cells and moves none.
- The top's chains hold every ``clk`` chain within 1% of the mean: 1,002
  flip-flops in chains 0 to 31 (1,003 in revision 2 for chains 0, 4 and so
  on to 28) and 999 to 1,000 in chains 32 to 34.
- The hand-off SDC check's timer reads a cell's arcs as sign-off's timer
  does, so release 1.3's five listed misses are gone, and it runs at SS, TT
  and FF (run record *Hand-off SDC check: the router's timer against
  sign-off's*).
- The bench's own runs gained the twiddle fill check, the background clear
  check and the multiplier hold check, each seen failing on a bad input.

A first release run, of ``2e12c32``, passed its four sign-off runs, its
own checks and its first hand-off checks, and was cut off by the machine's
shutdown during the model check, with its build. The release run was made
again, of ``00f5768``, which differs from ``2e12c32`` in documents, records
and pictures only. It rebuilt every level from an empty build folder, ran
the sign-off command once a configuration, then the own checks of both
revisions, and wrote the hand-off and ran its checks, in 3 hours and 4
minutes, and ended with ``signoff: every run passed``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF (ps), func
     - Power (mW), release 1.3 and 1.4
   * - ``depth_partition``
     - ``SIGNOFF PASS``, 29 checks passed
     - +8.9, +12.0
     - 65.8, 73.8
   * - ``kilim_dpu``
     - ``SIGNOFF PASS``, 29 checks passed
     - +33.2, +13.1
     - 549.3, 615.2
   * - ``depth_partition_rev2``
     - ``SIGNOFF PASS``, 30 checks passed
     - +7.6, +11.2
     - 65.8, 73.8
   * - ``kilim_dpu_rev2``
     - ``SIGNOFF PASS``, 30 checks passed
     - +33.2, +13.1
     - 549.7, 615.6

``signoff/pending`` was empty, and every own check passed: flat timing
+18.9 ps setup and +12.7 ps hold, the skew across the levels 25.7 ps, the
top's drop with the partition's own 1.52% VDD and 1.92% VSS, scan shift
from the listings in both revisions. The hand-off SDC check agreed with
sign-off within 0.297 ps in all 24 cases, the endpoint check within
0.001 ps, and the model check within 1.608 ps; each edit target failed its
edited input, as it must. Power rose with the clock (73.8 mW a partition,
615.2 mW the block, within 80 and 680 mW). A second DRC draw of the top
passed, and CI passed from a clean clone of ``00f5768`` in 19 minutes.
``runs/release-1.4.rst`` gives the record with a generated
before-and-after table against release 1.3.

The figures of the README come from the release run of ``00f5768``. The
commits after it change documents and records only. The tag ``v1.4`` marks
the last commit of release 1.4 (see the README, section Releases).


Release 1.3
-----------

Release 1.3 makes the timing views that chip integration times the die with
agree with the hand-off netlist, and checks them and the hand-off SDC in
every mode and corner. The function, the RTL, the ports and their
positions, the outline and every locked limit are release 1.2's.

- Each level's Liberty views are written from the hand-off SPEF, the
  parasitics that sign-off extracts. The partition keeps one view a corner,
  which times both modes; the top has one a mode and corner, because
  ``test_mode`` reroutes its resets in ``scan_shift``. The reset pins'
  ``func`` arcs are written so that the block's max-delay bound reads the
  block's own slack (*Integration notes*, section Timing views).
- Both levels were laid out again. Each input's first buffer and each
  clock's root buffer sits at its pin, because a view gives a pin its whole
  net as one load, and buffers 50 to 90 um inside had put some ports 2 to
  10 ps off the netlist.
- ``make model-check`` times each view alone against its level's hand-off
  netlist, port by port, for both levels, revisions and modes at SS, TT and
  FF, within 2 ps. ``make handoff-sdc-endpoints`` times every endpoint under
  each hand-off SDC and under the project's constraints, within 1 ps. Both
  run in ``make signoff``, and ``runs/timing-views.rst`` records how the
  views got there.

The release run rebuilt every level of ``9c9e932`` from an empty build
folder, ran the sign-off command once a configuration, then the own checks
of both revisions, and wrote the hand-off, in 3 hours and 1 minute:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF (ps), func
     - Setup at SS, hold at FF (ps), scan_shift
     - Power (mW), release 1.2 and 1.3
   * - ``depth_partition``
     - ``SIGNOFF PASS``, 29 checks passed
     - +24.0, +12.8
     - +4,237.8, +12.8
     - 66.1, 65.8
   * - ``kilim_dpu``
     - ``SIGNOFF PASS``, 29 checks passed
     - +70.8, +13.5
     - +5,358.3, +13.5
     - 551.7, 549.3
   * - ``depth_partition_rev2``
     - ``SIGNOFF PASS``, 30 checks passed
     - +11.7, +12.8
     - +4,237.6, +12.8
     - 66.2, 65.8
   * - ``kilim_dpu_rev2``
     - ``SIGNOFF PASS``, 30 checks passed
     - +70.7, +13.5
     - +5,358.3, +13.5
     - 552.1, 549.7

Every own check passed; the cross-level clock skew is 29.8 ps (at most 30).
The hand-off SDC check in the place-and-route tool's timer then missed
sign-off's worst setup by 1.5 to 2.9 ps in five of its 16 cases, and
``make signoff`` stopped there. In sign-off's timer the same files give
sign-off's worst slacks within 0.001 ps, so the check's timer, not the
files, misses. Commit ``a71a9a1`` lists those five misses in
``signoff/pending`` and adds the comparison with sign-off's worst slacks to
the endpoint check, in sign-off's timer at SS, TT and FF; it changes no
layout, view or hand-off file. On the release run's build it ran the
hand-off SDC check (passed, misses only where listed), the endpoint check
(24 cases passed, largest difference 0.001 ps, and the worst slacks within
0.001 ps of sign-off's), the model check (24 cases passed, largest
difference 1.545 ps) and both edit targets, which failed their edited
inputs as they must. A second DRC draw of the top (``--seed 2``) passed
all three items. The partition's setup slack fell from +30.7 to +24.0 ps
with its new layout, on the path into the background memory's address;
the top's rose
from +52.0 to +70.8 ps. ``runs/release-1.3.rst`` gives the record with a
generated before-and-after table, and ``runs/timing-views.rst`` the views'
story.

The figures of the README come from the release run of ``9c9e932`` and
the checks of ``a71a9a1`` on its build. The commits after that change
documents and records only. The tag ``v1.3`` marks the last commit of
release 1.3 (see the README, section Releases).

Release 1.2
-----------

Release 1.2 changes how the block is handed off and tested, not what it
does: the function, the ports and their positions, the outline, the
partitions' layouts and every locked limit are release 1.1's.

- The top's ``clk`` flip-flops are shared out among the chains. Each of the
  32 partition chains has a segment of 97 or 98 top flip-flops behind it,
  from the partition's ``scan_out[k]`` to the top's ``scan_out[4p+k]``, and
  chains 32 to 34 keep 988 each. The longest chain falls from 2,026 to 988
  flip-flops in both revisions, so a pattern shifts in 988 cycles, not
  2,026. The segments add about 9.7 mm of scan wire along the chains, and
  the top was laid out again from its global placement (run record
  kilim_dpu-10).
- The hand-off carries an SDC for each level, mode and corner that reads
  alone: literal values, the budgets' reference written as that corner's
  number, and no sourced file. ``make handoff-sdc-check`` times each one in a
  session of its own against sign-off (*Integration notes*, section
  Hand-off constraints).
- The hand-off carries a scan chain listing of each level and revision,
  traced from the final netlist, and the own scan-shift check takes its
  lengths from it (*Integration notes*, section Scan chain listing).

The release run rebuilt every level of ``b07a4f3`` from an empty build
folder, ran the sign-off command once a configuration, then the own checks
of both revisions, and wrote the hand-off and timed its SDC files against
the runs, in 3 hours and 24 minutes:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF (ps)
     - Power (mW), release 1.1 and 1.2
   * - ``depth_partition``
     - ``SIGNOFF PASS``, 29 checks passed
     - +30.7, +12.5
     - 66.1, 66.1
   * - ``kilim_dpu``
     - ``SIGNOFF PASS``, 29 checks passed
     - +52.0, +13.4
     - 551.1, 551.7
   * - ``depth_partition_rev2``
     - ``SIGNOFF PASS``, 30 checks passed
     - +12.2, +12.5
     - 66.2, 66.2
   * - ``kilim_dpu_rev2``
     - ``SIGNOFF PASS``, 30 checks passed
     - +52.0, +13.4
     - 551.5, 552.1

``signoff/pending`` was empty and every own check passed: the scan-shift
simulation of both revisions with its lengths from the listings, and the
hand-off SDC check, whose 16 cases (both levels and revisions, both modes,
SS and FF) found no unconstrained endpoint and agreed with sign-off's worst
slack within 0.534 ps. The partitions' layouts are release 1.1's,
byte for byte. The top's setup slack fell from +88.4 to +52.0 ps on a path
inside the twiddle engine, and its power rose by 0.6 mW with the segments'
wires; the cross-level clock skew is 26.3 ps. ``runs/release-1.2.rst``
gives the run's record with a generated before-and-after table of every
level and revision (power, drop, slack in both modes, cells, clock gates
and scan chains) and the hand-off SDC check's cases, and
``runs/handoff-views.rst`` lists the hand-off.

Release 1.2's figures came from the release run of ``b07a4f3``. The
commits after it, up to ``v1.2``, change documents and records, the layout pictures (drawn
from a layout whose DEF is the run's), and the script that writes the
record's comparison table; none changes the RTL, the constraints, the flow
or a check. The tag ``v1.2`` marks
the last commit of release 1.2; to rebuild it, clone the repository into a
folder of its own, check out ``v1.2``, link ``build/`` to an empty folder and
run ``make signoff``.

Release 1.1
-----------

Release 1.1 gates each memory's clocks by the enables that the memory
samples at the same edge: a bin memory's read clock by its read enable and
its write clock by its write enable, the background memory's clock by its
access enable, with ``scan_en`` as each gate's test enable. That is 33 gates
a partition, and the function, the latency of 11 cycles, the pins and the
outline are those of release 1.0. Both levels of revision 1 were laid out
again from synthesis, and the revision-2 ECO was made again on the new
routed partition under the same rules (run record depth_partition-09).

The release run rebuilt every level of ``90a02c5`` from an empty build
folder, ran the sign-off command once a configuration and then the own
checks of both revisions, in 3 hours and 31 minutes:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Power (mW), release 1.0 and 1.1
   * - ``depth_partition``
     - ``SIGNOFF PASS``, 29 checks passed
     - 179.8, 66.1
   * - ``kilim_dpu``
     - ``SIGNOFF PASS``, 29 checks passed
     - 1,461.7, 551.1
   * - ``depth_partition_rev2``
     - ``SIGNOFF PASS``, 30 checks passed
     - 179.9, 66.2
   * - ``kilim_dpu_rev2``
     - ``SIGNOFF PASS``, 30 checks passed
     - 1,462.1, 551.5

``signoff/pending`` was empty and every own check passed. A second draw of
the top's sign-off DRC (``--seed 2``) on the release layout passed too. The
hand-off views of both levels in both revisions are listed with their
sizes, checksums and the runs that judged them in
``runs/handoff-views.rst``, and ``runs/release-1.1.rst`` gives the run's
record with a generated before-and-after table of every level and
revision (power and its parts, drop per rail, slack, cells and clock
gates).

An earlier release run, of ``91e2883``, failed at the top on one DRC
marker (a top via 24 nm from a partition via at a pin, since the
partition's abstract held none of its cuts) and at the revision-2
partition on the project's chain tracer, which did not follow a clock
inverter that repair had put on a chain. The abstract now carries the
partition's cuts near its edges, an own check measures every
top-to-partition cut pair on the whole die, and the tracers follow clock
inverters; the record of that run is kept in ``runs/release-1.1.rst``.

Release 1.1's figures came from the release run of ``90a02c5``. The
commits after it, up to ``v1.1``, change documents and records, and add the
memory clock check to the project's own bench runs (``tests/checks``); none
changes the RTL, the constraints or the flow. The tag ``v1.1`` marks the last commit
of release 1.1 (``d52a1dc``); to rebuild it, clone the repository into a folder of its
own, check out ``v1.1``, link ``build/`` to an empty folder and run ``make
signoff``.

The power figures are estimates. The memories have typical-only models, and
their Liberty charges 1.345 pJ for every edge at ``rclk`` and ``wclk``,
enabled or not. Of the partition's saving of 113.7 mW, 113.3 mW is in the
macros: edges that the gated clocks no longer send to those models. The
specification's fixed 2.5 and 1.2 mW per macro (41.2 mW a partition) stays
in both figures. A compiled memory charges little for an edge while it is
disabled, so with one, release 1.0 would have drawn far less to begin with,
and the gates would save mostly the clock tree's load at the macro pins
(the partition's clock-tree power fell by 0.6 mW, 3.1 to 2.5 mW) and the
memory's own clock input, which the models do not give apart.

Release 1.0
-----------

Release 1.0 is both revisions of both levels as the release run built and
judged them: the partition and the top of revision 1, and revision 2, which
is the patch in ``eco/`` that make applies to a copy of the RTL and then to
the routed revision-1 partition. Revision 2 changes only the partition, and
its top is the revision-1 top's layout with the revision-2 partition's GDS
and views. The run rebuilt every level from an empty build folder and ran
the sign-off command once a level, then the own checks, in 3 hours and 18
minutes:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``depth_partition``
     - ``SIGNOFF PASS``, 29 checks passed
   * - ``kilim_dpu``
     - ``SIGNOFF PASS``, 29 checks passed
   * - ``depth_partition_rev2``
     - ``SIGNOFF PASS``, 30 checks passed
   * - ``kilim_dpu_rev2``
     - ``SIGNOFF PASS``, 30 checks passed

``signoff/pending`` was empty: no check failed, and none stood in for a
sign-off check. The release's hand-off views were listed with their sizes,
checksums and the sign-off runs that judged them in
``runs/handoff-views.rst`` as it stands at ``v1.0``, and
``runs/release-1.0.rst`` keeps the record of the run.

Release 1.0 stays buildable from the tag ``v1.0`` (commit ``74b931c``, the
last commit of that release; the run was of ``31fe7b3``, and the commits
after it changed documents only). Clone the repository into a folder of its
own, check out ``v1.0``, link ``build/`` to an empty folder and run
``make signoff``. Since then the specification's limits have gained a
``power_mw`` goal at each level for release 1.1 (at most 80 mW a partition
and 680 mW at the top, in both revisions), and its bench and cases are
locked as they stood at ``v1.0``. A sign-off run of ``v1.0`` therefore differs
from the lock only in the power goals: ``signoff lock`` in a checkout of
``v1.0`` reports 2 of 41 locked files changed, the two limits files, and
its power (179.8 mW a partition, 1,461.7 mW
at the top) would miss them.

Changes after the RTL freeze
----------------------------

The RTL is frozen at commit ``28451f8``. The latency from the fourth cycle of
a burst at the west port to its east word is 11 cycles and never changes. The
die outline is 530.9 x 331.8 um (176,178 um2), with partitions of
183.7 x 73.7 um. After the freeze an RTL change needs a reason from a report,
a review or a failing test. One change followed: the reset synchronizer's
test bypass is built as two gated arms, because the top's sign-off
``crossings`` check found the raw reset pin in the reset logic (run
kilim_dpu-05). A second change followed a review case (R12 in the review
table) and the bench sections that it added, which failed: a register-port
reset just before a core reset ended cancelled a pending apply while the
core, already out of reset, loaded the staging registers as they returned to
their reset values, and turned ready. The core now answers an apply request
only once its background clear after a reset has ended. A third change, for
release 1.1, gates each memory's clocks by the enables that the memory
samples at the same edge. Its reason is the partition's power report in the
release-1.0 run: 163.3 of 179.8 mW are in the macros, whose models charge
every edge at ``rclk`` and ``wclk``, and the bin memories are idle in 15
cycles of 16 on the sustained workload. Revision 2 is the patch in ``eco/``,
applied to a copy; it was rebased on that change with its function unchanged.
