Own checks: equivalence, scan shift, reset, flat timing and targets
===================================================================

These checks cover what the sign-off command leaves to the project. Each
is a make target that prints its progress and ends with a PASS or FAIL
line, and ``make own-checks`` runs them all. They read the last database
of each level as it stands (``final``, ``9_route``, ``8_cts`` or
``7_place``, in that order) and never start the layout flow. The tool
command lines are in ``tools/checks.mk``, ``tools/equiv.sh`` and
``tools/check_sim.sh``, and everything is written under ``build/checks/``.

A failing check passes CI only where signoff/pending lists its key (a key
without a colon, such as ``flat-timing/func/FF`` or
``targets/clock-skew-clk``), and a listed key whose check passes fails as a
stale row (``scripts/pending.py``, with its unit tests in
``tests/test_pending.py``).

Latest run
----------

The latest run is the release-1.2 run's (``make eco-equiv eco-top-same
own-checks own-checks-rev2 targets-ir top-ir-rev2`` at the end of ``make
signoff``, then ``make handoff-sdc-check``, in a clean checkout of
``b07a4f3``), on the routed ``final`` databases that the run built and
judged (``runs/release-1.2.rst``). The own checks of releases 1.1 and 1.0
are in ``runs/release-1.1.rst`` and ``runs/release-1.0.rst``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Figures
   * - ``bench``
     - PASS
     - ten runs of each revision, with the checks inside the lanes and
       tables (the memory clock check, added after ``90a02c5``, is
       recorded in ``runs/mutants.rst``)
   * - ``equiv-partition``, ``equiv-top``
     - PASS
     - both layout netlists equivalent to the RTL
   * - ``scan-shift``
     - PASS
     - lengths from the scan chain listings; partition 4 chains (889 to 890
       flops, 922 cycles), top 36 chains (214 to 988 flops, 1,020 cycles)
   * - ``reset-xcheck``
     - PASS
     - ``STATUS`` reads 0x2 after both resets, from all X
   * - ``flat-timing``
     - PASS
     - func: setup +23.4 ps at SS, hold +12.7 ps at FF; scan_shift: hold
       +35.8 ps at SS and +12.7 ps at FF
   * - ``targets``
     - PASS
     - utilization 62.0%, channels 10.01 to 10.07 um, SLVT 18.2% / 3.7% /
       16.4%; clock skew across the levels 26.3 ps against the own bound of
       30 ps
   * - ``boundary-cuts``, ``boundary-cuts-rev2``
     - PASS
     - no top cut closer to a partition cut than the deck allows, on V1 to
       V6 over the whole die, in both revisions' tops
   * - ``scan-shift-rev2``, ``reset-xcheck-rev2``
     - PASS
     - the revision-2 partition in the revision-1 top, lengths from the
       revision-2 listings: partition chain 0 of 890 flops (889 and the
       ECO's flip-flop), top chains 0, 4 and so on to 28 of 988; ``STATUS``
       0x2 from all X
   * - ``eco-equiv``, ``eco-top-same``
     - PASS
     - the ECO netlist equivalent to the patched RTL; the two tops' DEFs
       the same file
   * - ``top-ir`` and ``targets-ir``
     - PASS
     - top grid 0.84% (VDD) and 0.95% (VSS) against 2.2%; with the
       partition's own 0.46% and 0.55%, 1.30% and 1.50% against 3% (after
       the top's sign-off run of the release-1.2 run)
   * - ``handoff-sdc-check``
     - PASS
     - 16 of 16 cases: every hand-off SDC alone at SS and FF in both modes
       of the four configurations, no unconstrained endpoint, largest
       difference from sign-off's worst slack 0.534 ps

Revision 2's shift check takes its lengths from the revision-2 listings,
which the tracer writes from the ECO netlist, so the ECO's flip-flop is
counted where it stands. Release 1.1's check added it by hand
(``--added 0:1``) to the revision-1 stitch log's lengths and failed
without it (``runs/release-1.1.rst``).

Top-to-partition cut spacing
----------------------------

Sign-off's DRC samples windows (368 of the top's 1,836), and the release-1.1
run found a top V4 24 nm from a partition V4 in one of them. ``make
boundary-cuts`` (``scripts/check_boundary_cuts.py``, in KLayout) takes every
cut of V1 to V6 from the merged top GDS, split into the top's own and those
inside the eight partition copies, and measures the spacing between the two
sets only, on the whole die: 33 nm on V4 and V5 and 45 nm on V6
(Euclidean), 18 nm on V1 to V3 (projection; the deck's 27 nm for cuts that
are not aligned is not applied). On the release-1.1 run's GDS it failed
with the one pair that sign-off found (``1 pairs closer than 33 nm; first
at (146.700, 87.588)``, ``CUTS FAIL``); spacing within one level is left to
that level's router and DRC.

Revision-2 top: the same layout
-------------------------------

The revision-2 top is the revision-1 top's layout with the new partition's
GDS and views. Sign-off's ``frozen`` check compares it with the revision-1
top's final netlist, which covers ports, logic, netlist and clock tree but
not placement, so ``make eco-top-same`` (``scripts/same_layout.py``) adds
the placement: it compares the two DEFs' placed components and their
digests. On the layouts of kilim_dpu-07 it found
1,974,720 components in each, none added, removed or moved, and the same
file by sha256. With one partition moved by 0.096 um in a copy of the DEF
it failed, naming ``u_partition0``.

Top-level drop with the partitions' current spread
--------------------------------------------------

Sign-off's ``ir`` check at the top ties each partition's current to the
centres of its supply pin shapes. With full-length straps in the abstract
it read 10.3% (VDD) and 13.3% (VSS) at the partitions' centres, and since
the abstract gives the straps as 5.4 um pieces it reads 1.22% and 1.04%
(run record kilim_dpu-08). ``make top-ir`` stood in for it until then and
stays as a cross-check (``scripts/top_ir.tcl``, in the place and route
tool's drop analysis): it
writes two sink cells with one M6 pin each, places one on every M6 to M7
via of each rail over each partition (476 a rail), gives each an equal
share of the partition's power from the partition's own sign-off run,
gives every top cell the power of the top's sign-off run, and feeds each
rail at the bump points that the grid stage writes. M8 and M9 take M7's
resistance, since the kit's LEF gives them none. It failed as it should
with ten times the partition's power (15.6% and 15.9%), and on a feed
point file with an unread line. ``make targets-ir`` adds the partition's
own drop from its sign-off run.

Twiddle fill and readiness bounds
---------------------------------

The interface gives two bounds that no bench check measured before
(*Kilim-DPU interface*, sections Legal order and Apply). A frame group's
table fill must be done within 1,024 ``clk`` cycles, and the core must turn
ready at most 2,048 cycles after it loads a configuration.
``tests/checks/twiddle_fill_check.sv`` is bound into ``kilim_dpu`` in the
two-state build of ``tests/run_bench.sh``. It counts cycles from the twiddle
engine's ``fill_start`` to its ``fill_done``, and from the engine's ``load``
to the core's ready flag at the register block (``core_ready``, which
``STATUS`` bit ``READY`` shows). It reads no state inside the engine, so a
change to the engine's pipeline needs no change to the check.

A run fails at the edge where a wait passes its bound, also when a load or a
core reset later cuts the wait short, and when a fill is requested while
another runs. The largest figures are printed at the end of every run as note
lines, which the run script does not take for the verdict. A run that sees no
fill prints ``none seen in this run`` instead of a zero, and the bench's
figure is the largest over the runs that saw one.

.. list-table::
   :header-rows: 1

   * - Revision
     - Runs with fills
     - Fill, largest
     - Runs with loads
     - Ready after load, largest
   * - 1
     - 8 of 10
     - 662 cycles
     - 10 of 10
     - 1,354 cycles
   * - 2
     - 8 of 10
     - 662 cycles
     - 10 of 10
     - 1,354 cycles

The ``handshake`` run and ``random`` with seed 2 see no fill. The bounds
are parameters that follow the macros ``KILIM_FILL_BOUND`` and
``KILIM_READY_BOUND``, so a build with ``+define+KILIM_FILL_BOUND=661`` or
``+define+KILIM_READY_BOUND=1353`` shows the check failing. In both
revisions the ``workload`` run then failed::

  BENCH FAIL at clk cycle 4857: twiddle fill check: fill from cycle 4195 not done within 661 cycles
  BENCH FAIL at clk cycle 2010: twiddle fill check: load at cycle 656 not ready within 1353 cycles

With the bounds at 662 and 1,354 it passed. A copy of the engine that
ignores fill requests failed 1,024 cycles after the first request, and a
copy of the stream input that requests a fill on every burst failed with
fills requested while another ran. These figures come from the release-1.3
RTL at commit ``ec12498``, before the engine gained its register stages.

``make bench-fill-edit``, one of the own checks, repeats the failing case
from the workload's own figures: it runs the workload with the interface's
bounds, reads the largest fill and ready figures, and builds the bench
again with each bound one cycle below its figure, which must fail.

The fill's real margin is three cycles smaller than the bound suggests, by
a reading of the stream input's RTL that was not confirmed in simulation.
``fill_start`` is registered one cycle after the burst that swaps the
tables, and the flag that marks the next table filled is set one cycle
after ``fill_done``, so at the legal minimum spacing of 1,024 cycles a fill
measured this way must end within 1,021 cycles. The check keeps the
interface's 1,024.

Earlier run
-----------

The record below is of the first run, on the partition's ``final``
database and the top's ``8_cts`` database (clock tree built, not routed).

Results of the first run
------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Figures
   * - ``equiv-partition``
     - PASS
     - equivalent, 17 macros compared at their pins, under a minute
   * - ``equiv-top``
     - PASS
     - equivalent, eight partitions compared at their pins, under a minute
   * - ``scan-shift``
     - PASS
     - partition 4 chains (889, 890, 890, 890 flops); top 36 chains
       (214 to 2,026 flops), 4 s in all
   * - ``reset-xcheck``
     - FAIL
     - idle outputs clean for 600 ``clk`` and 40 ``reg_clk`` cycles, but
       ``STATUS`` reads unknown bits
   * - ``flat-timing``
     - FAIL
     - hold -21.4 ps at FF and -12.7 ps at SS, setup met everywhere
   * - ``targets``
     - FAIL
     - clock skew across the levels 118.9 ps, top IR report missing

Equivalence
-----------

The proof takes the placed or routed netlist from the database, removes the
scan outputs and the pinless cells (taps, fill, decap), and proves it
against the RTL in mode replace with ``scan_en`` held at 0. The stages of a
second synthesis run guide it. Both levels proved equivalent. The top's
reference holds an x constant, so its job lets that x match either value.

The first attempt, on a partition placed from older RTL, ran out of its
20-minute budget with 66 points undecided (exit 2), and was counted as a
failure. The script now says when its own synthesis differs from the
level's ``1_synth.v``, which means that the layout is older than the RTL.
At the top it differs today, and the proof still passes.

Scan shift
----------

The testbench shifts a different pattern into every chain with ``scan_en``
high and both clocks at 100 MHz, from an all-X start, in four states. An
output must stay unknown until the chain's length has passed, and must
then give the input of that many cycles earlier, inverted when the chain's
parity is 1. Each chain's length and parity are taken from the scan chain
listings of the same revision (``make scan-listings``), which
``scripts/scan_listing.py`` traces from the final netlists, the top's joined
to the partition's. The top's 36 chains are shifted through the top netlist
with the partition netlist in place, so each partition chain and its segment
are checked as one chain. Both revisions are shifted (``make scan-shift`` and
``make scan-shift-rev2``).

To show that a broken chain fails, a copy of the partition netlist was cut
at the middle flop of chain 1 (its scan input tied low) with
``scripts/scan_shift.py --cut 1``:

.. code-block:: text

   scan: cut chain 1 at flop 446 of 890 (\g_lane[0].u_lane.round_pixel[1]$_DFF_P_)
   scan: chain 1, 890 flops, FAIL: 445 outputs known too early, 18 wrong from cycle 890
   SCAN FAIL

To show that a wrong listing fails, ``scripts/scan_shift.py --short 0``
shifted the partition with a copy of its listing that gives chain 0 one
flip-flop less (run on the layout of kilim_dpu-10):

.. code-block:: text

   scan: listed chain 0 with 888 flops in place of 889
   scan: chain 0, 888 flops, parity 0, FAIL: 0 outputs known too early, 21 wrong from cycle 888
   SCAN FAIL

A listing whose header gives a length other than its count of flip-flop
lines is refused when it is read (``chain 0 has length 888 in its header and
889 flops``, exit 1).

Hand-off constraints
--------------------

``make handoff-sdc-check`` reads each hand-off SDC into a session of its own
that holds only the level's hand-off netlist and SPEF, the kit's Liberty of
the corner and the children's views (the memories', and at the top the
partition's of the same revision and corner). For each configuration, mode
and corner (SS and FF) it counts the unconstrained endpoints, which must be
none, and compares the worst setup and hold slack with the figures of the
configuration's sign-off report, which must agree within 1 ps. A report
without the figure, a file that can't be read or an endpoint list that
can't be counted fails the case. ``make signoff`` runs it on the hand-off
that it writes after the sign-off runs.

``make handoff-sdc-check-edit`` runs it on a copy of the partition's func SS
file with the output budget of ``fw_twiddle[53]`` 50 ps longer, and passes
only if the check fails there (run kilim_dpu-10):

.. code-block:: text

   handoff-sdc: depth_partition func SS setup 16.834 ps (sign-off 30.746, -13.912), hold 24.116 ps (sign-off 24.147, -0.031), 0 unconstrained (0 more listed: 0 timed by a path delay, 0 constant): FAIL
   handoff-sdc-check-edit: PASS (the check failed on the edited budget)

The check compares worst slacks only, so a budget that sets no worst path
can change unseen (``bin_valid`` 50 ps longer passed), and it does not run
at TT.

Reset
-----

The testbench runs the synthesized top netlist with the synthesized
partition netlist, from an all-X start, holds ``rst_n`` for 16 ``clk``
cycles and ``reg_rst_n`` for 4 ``reg_clk`` cycles (both asserted at time
zero), and then watches the outputs. It also reads ``STATUS`` three times,
which must return 0x2 (``CONFIG_LOST`` alone).

.. list-table::
   :header-rows: 1

   * - Run
     - Idle outputs
     - ``STATUS`` at 140, 260 and 380 ns
   * - netlist, resets at minimum length
     - 0 of 600 and 0 of 40 cycles failed
     - ``0x00X``, ``0xXXX`` (bits 2:0), ``0xXXX``
   * - netlist, ``rst_n`` held high in a copy
     - 600 of 600 core cycles failed
     - unknown
   * - netlist, ``rst_n`` held for 80 cycles
     - clean
     - 0x2 each time
   * - RTL, resets at minimum length
     - clean
     - 0x2 each time

The unknown flags come from the apply handshake. Probes in the netlist show
the core leaving reset at about 13 ns, while the register port's own
synchronized reset is not asserted until about 25 ns. Until then
``apply_request`` still holds its power-up value, the core samples it, and
``apply_ack``, ``CONFIG_LOST`` and later ``READY`` stay unknown. The
register port cancels its request at 35 ns, which is too late for the core.
In two states this means that a power-up value that looks like a pending
apply can reach the core when both resets have their minimum length, which
the reset rules of the interface document rule out. The RTL hides it,
because an ``if`` on an unknown value takes the else branch. Either the
minimum core reset must cover the register port's synchronizer, or the core
must ignore the request until it has seen the register port in reset.

The interface now takes the first way as a power-up rule: both resets are
asserted at power-up and ``rst_n`` is released no earlier than
``reg_rst_n``. The check holds the core reset for its 16 cycles and then
until ``reg_rst_n`` is released (41 ns). With that order the netlist reads
``STATUS`` as 0x2 at 140, 260 and 380 ns, and 0 of 600 core and 0 of 40
register cycles fail. A core reset alone keeps its 16-cycle minimum.

Note that the partition reset alone was also removed in a copy, and the
idle outputs stayed known, because the valid pipeline flushes itself from
inputs that the top has reset.

Flat timing
-----------

The top netlist is linked with the partition netlist in all eight copies,
and each copy gets the partition's extracted SPEF by ``read_spef -path``.
The top has no extraction yet, so its placement estimate stands in for it.
Clocks are propagated, because both levels have trees. The top's SDC of
each mode is read in one session per mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +25.5
     - +6.8
   * - func FF
     - +238.7
     - -21.4
   * - scan_shift SS
     - +5,309.0
     - -12.7
   * - scan_shift FF
     - +5,600.3
     - -21.4

The failing hold paths are the top's own input registers, such as
``scan_in[32]`` into ``u_row_entry.dl_twiddle[796]`` and ``smp_*`` into
``u_stream_input.s1_*``: the input delay counts from the mean clock
arrival, about 75 ps before these registers are clocked. The top has had no
hold repair yet. On the placed databases of both levels with ideal clocks,
the same script gave -4.9 ps at FF, into the background memory's write data
(50 ps hold at the macro). The 8,300 drivers left without parasitics are
tie cells and unloaded outputs.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Limit
     - Result
   * - partition starting utilization
     - 62.0%
     - 62%, within 3 points
     - pass
   * - channels between partitions
     - 10.01 to 10.07 um
     - at most 12 um
     - pass
   * - SLVT share (partition, top, block)
     - 19.3%, 0.3%, 17.3%
     - at most 28%
     - pass
   * - ``clk`` insertion and skew
     - partition 412.1 to 511.7 ps, top 414.8 to 531.0 ps, skew 118.9 ps
     - 30 ps
     - FAIL
   * - ``reg_clk`` insertion and skew
     - 151.8 to 186.6 ps, skew 34.8 ps
     - 30 ps
     - FAIL
   * - IR drop per rail
     - partition 1.17% (VDD) and 1.12% (VSS), top not run
     - 3% for both levels
     - FAIL

The skew bound is the one that sign-off applies inside a level on ASAP7,
taken here across the levels. The skew figures include every register and
macro clock pin of a level, not only those on paths between the levels.
The IR target reads each level's sign-off report, and the top has none yet.

Not checked
-----------

The top's parasitics are estimates until it is routed. The scan and reset
simulations are zero-delay, with cell models written from the kit's Liberty
by Yosys and a clock gate model of the project's own. The capture cycle of
scan and test-mode behaviour are not simulated. Equivalence compares the
functional mode only, and with several clocks the control rule is off, so
glitches and crossings are not checked there.
