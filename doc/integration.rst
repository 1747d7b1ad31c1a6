Integration notes
=================

Kilim-DPU is delivered as one hardened block, ``kilim_dpu``, which the die
carries 16 times for a 256x128 array. One block takes the sample stream of a
64x32-pixel tile at its west edge and sends eight complex depth bins per pixel
from its east edge. It contains eight hardened copies of one partition,
``depth_partition``, in four rows of two, and 136 SRAM macros. Its
behaviour at the ports and registers is in the *Kilim-DPU interface*, and its
structure in the *Kilim-DPU specification*.

Release 1.4.1 runs ``clk`` at 1.5 GHz (666.6 ps) in ``func``, as release
1.4 did. The function, the latency, the ports and their positions, the
outline, the macro positions, the register port, the scan ports and both
revisions are those of release 1.3, which ran ``clk`` at 1.35 GHz
(740.7 ps). Release 1.4.1 mends the framing, the sweep arming after an
apply and the apply handshake across a core reset in the top's RTL
(*Kilim-DPU interface*), which adds one ``reg_clk`` register, and lays out
the top again. The partition and the revision-2 ECO are release 1.4's.

Figures measured on a layout name the layout or the run that made them.
Release 1.4.1 is signed off by |release run|, which rebuilds every level
from a clean checkout. Its sign-off runs of the partition and the top in
both revisions, named |partition run|, |eco run|, |top run| and |eco top
run|, gave ``SIGNOFF PASS``, and the figures below that name them are
theirs. The flow's own figures of the release layout are read from the
logs of that build. Its own checks and hand-off checks are recorded in the
run record *Release 1.4.1: the release run*. Where a figure below is still
release 1.3's, at 1.35 GHz, it says so. Those come from that release's run
of commit ``9c9e932`` (run record *Release 1.3: the release run*).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 530.9 x 331.8 um, 1.6:1, with the short edges west and east
   * - West edge
     - ``smp_*`` (75 pins), from the abutting column buffer, on M4, 0.48 um
       apart around the middle of the edge
   * - East edge
     - ``bin_*`` (1,034 pins), toward the depth-frame writer across a
       channel, on M4, each at the height of the partition pin that feeds it
   * - North edge
     - on M5: the register port (``reg_*``, ``reg_clk``, ``reg_rst_n``) over
       the north-west corner, then ``rst_n``, ``test_mode``, ``scan_en`` and
       scan bits 32 to 35 over the west strip, scan bits 0 to 15 over the
       west column of partitions and 16 to 31 over the east column, and
       ``clk`` over the channel between the columns
   * - South edge
     - no pins
   * - Pin shapes
     - 0.3 um deep and 24 nm wide, on the 48 nm M4 and M5 tracks, wholly
       inside the outline
   * - Signal layers
     - M1 to M7
   * - Supply layers
     - M7 straps to the partitions, and an M8 and M9 mesh fed from bumps on
       M9 (see `Power`_)

The outline is fixed by the *Kilim-DPU specification*, section Floorplan,
and the pin rules are those of the top's floorplan, unchanged since
release 1.3.
The block's abstract gives the exact position of every pin. Inside the
outline the partitions take two columns with a 10 um channel between them.
The top's own logic sits in a 143.7 um strip at the west edge and its east
collector in a 7.3 um strip at the east edge (*Kilim-DPU specification*,
section Floorplan).

Timing at the ports
-------------------

``clk`` runs at 1.5 GHz (666.6 ps) and ``reg_clk`` at 100 MHz, and the two
are asynchronous. In the ``scan_shift`` mode both run at 10 ns. The block's
constraints, for each mode (``func`` and ``scan_shift``) and corner in ps and
fF (see `Hand-off constraints`_), assume the budgets below outside its pins. Each budget is the largest delay outside
the pin, counted from the mean clock arrival at the block's own registers
(see `Clock`_). The minimum outside delay is 0 at every pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside budget
   * - ``smp_*`` in
     - func
     - ``clk``
     - 260 ps
   * - ``bin_*`` out
     - func
     - ``clk``
     - 330 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``scan_in[35]``
       in, ``reg_ack``, ``reg_rdata``, ``scan_out[35]`` out
     - func and scan_shift
     - ``reg_clk``
     - 4 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[34:0]`` in, ``scan_out[34:0]``
       out
     - func
     - ``clk``
     - 50 ps
   * - every other port
     - scan_shift
     - its own clock
     - 4 ns
   * - ``rst_n``, ``reg_rst_n``
     - func
     - none
     - no input delay, see `Resets`_

The chains shift only in ``scan_shift``, so the 50 ps on the test ports in
``func`` is a token budget that keeps every port timed. Each input is driven
by a ``BUFx4_ASAP7_75t_L`` and each output is loaded with 5 fF. The clocks
carry 22 ps of setup and 8 ps of hold uncertainty, and every delay is
derated by 5% for on-chip variation. Paths between ``clk`` and ``reg_clk``
are bounded to one core period (666.6 ps) and have no hold check, because
each passes a two-flop synchronizer or the apply handshake. The budgets are
absolute delays, the same at 1.5 GHz and at 1.35 GHz (see `Timing at
1.35 GHz`_).

Sign-off's ``sdc`` and ``constrained`` checks must pass at both levels, and no
worst slack may be negative in either mode at SS, TT or FF. The worst
slacks of release 1.4.1 at 1.5 GHz are below.

.. list-table::
   :header-rows: 1

   * - Run
     - func setup, SS
     - func hold, FF
     - scan_shift setup, SS
     - Timed endpoints
   * - |partition run|
     - +8.9 ps
     - +12.0 ps
     - +4,251.4 ps
     - 18,300
   * - |eco run|
     - +7.6 ps
     - +11.2 ps
     - +4,252.1 ps
     - 18,304
   * - |top run|
     - +43.0 ps
     - +13.6 ps
     - +5,248.6 ps
     - 34,744
   * - |eco top run|
     - +45.3 ps
     - +13.6 ps
     - +5,248.6 ps
     - 34,744

The partition's worst setup and hold paths both run from its ``dl_pixel``
inputs to the background memory's address, so they rest on the memory's
typical-only view (see `What was run and what was not`_). The top's worst
setup path lies inside the twiddle engine.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off holds one SDC for each level, mode and corner,
``NAME.MODE.CORNER.sdc`` (for example ``kilim_dpu.func.ss.sdc``), in ps and
fF. Each file is written from the project's constraints on the final layout
and holds only SDC commands with literal values. Its first line names the
level, the mode, the corner and the generator. Read each corner's file with
that corner's Liberty, the partition's view of the same corner and the
hand-off SPEF.

The budgets count from the mean clock arrival at the block's own registers,
which moves between corners with the clock tree's delay, so each file gives
that reference as a number for its corner. The register whose clock pin lies
nearest the mean stands for it. An input delay is the budget plus that
register's clock arrival (its late arrival for the maximum delay and its
early arrival for the minimum), and an output delay is the budget less it.
A reference pin in the file would be evaluated at each corner, but timers
read a reference pin differently (see the notes in ``tools/``), and one
such file for each mode missed sign-off's slack by up to 25 ps. The means
move with the layout, so take them from the files of your release.
The means below are those of |release run|, the same in both modes.
Release 1.3's at 1.35 GHz were 182.62 ps for the partition and 366.56 ps
for the top's ``clk`` at SS.

.. list-table::
   :header-rows: 1

   * - Level and revision, release 1.4.1
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``depth_partition``, revision 1
     - ``clk``
     - 197.29
     - 146.03
     - 117.00
   * - ``depth_partition``, revision 2
     - ``clk``
     - 198.86
     - 147.05
     - 117.83
   * - ``kilim_dpu``, both revisions
     - ``clk``
     - 376.54
     - 294.92
     - 248.77
   * - ``kilim_dpu``, both revisions
     - ``reg_clk``
     - 142.63
     - 108.58
     - 89.26

The token 50 ps budget on the top's test ports in ``func`` is smaller than
the spread between the reference register's early and late arrival, so those
outputs' minimum delay lies above their maximum in the files. Some timers
warn about it, and sign-off counts them the same way.

Sign-off's timer and the project's timing checks read the kit's sequential
cells with the clock gates' conditional falling arc removed. In the stock
files the falling ``CLK`` to ``GCLK`` arc of each ``ICGx*`` cell has the
condition ``(ENA) + (!ENA * SE)``, and with ``scan_en`` held high OpenSTA
then disables the arc and moves the gated registers' clock. Read with the
stock files, the partition's mean clock arrival at SS in ``scan_shift``
lies 0.7 ps earlier in the release-1.2 layout and 3.6 ps earlier in release
1.3's (178.99 ps against 182.62 ps), and every port delay of that file with
it; ``func`` is the same either way. Read the copies' form to reproduce the
files' numbers: ``make handoff-sdc`` writes them to ``build/liberty`` with
``scripts/handoff_sdc.py liberty``, which deletes only that condition.

``make handoff-sdc-check`` reads each file into a session that holds only
the level's hand-off netlist, SPEF and SDC, the kit's Liberty and the
children's views, in the place-and-route tool's timer, set to time a cell's
arcs as sign-off's timer does. It runs at SS, TT and FF in both modes of all
four configurations (24 cases), fails on an unconstrained endpoint, and
requires the worst setup and hold slack to agree with sign-off's within
1 ps. In release 1.3's run, at 1.35 GHz and at SS and FF only, 11 of the
16 cases agreed, and in five that timer read the worst setup 1.5 to 2.9 ps
below sign-off's, because it added delay where one net drives two inputs
of a cell.
With the present setting all 24 cases agree within 0.161 ps on that build
(run record *Hand-off SDC check: the router's timer against sign-off's*).
In |release run|, at 1.5 GHz, all 24 cases pass, with no unconstrained
endpoint, and the largest difference is 0.133 ps (the partition's worst setup in ``scan_shift`` at TT).
``make handoff-sdc-endpoints`` times every endpoint of the same netlist and
SPEF twice in sign-off's timer, under the hand-off file and under the
project's constraints as sign-off reads them, in both modes at SS, TT and FF. Every endpoint's setup and hold
slack must agree within 1 ps, an endpoint that only one of them times fails,
and the hand-off file's worst slacks must be sign-off's own run's within
1 ps. Its largest differences are given in `Timing views`_.

Timing views
~~~~~~~~~~~~

The hand-off holds a Liberty view of each level, written from the final
layout with the hand-off SPEF, one corner a session. The partition's ports
time alike in both modes, so one view a corner times it in ``func`` and in
``scan_shift``, and the block's own sign-off reads those files in both
modes. The block's resets take another path in ``scan_shift``, where
``test_mode`` bypasses their synchronizers, so the block has a view for each
mode and corner:

.. list-table::
   :header-rows: 1

   * - File
     - Times
   * - ``kilim_dpu_func_ss.lib``, ``_func_tt.lib``, ``_func_ff.lib``
     - the block in ``func`` at SS, TT and FF
   * - ``kilim_dpu_scan_shift_ss.lib``, ``_scan_shift_tt.lib``,
       ``_scan_shift_ff.lib``
     - the block in ``scan_shift``
   * - ``depth_partition_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the partition in both modes

Read a view as the model check below reads it:

- Derate the view's cell as every other cell. Its delay arcs are written
  without on-chip variation, and its setup and hold arcs with it, so the
  hand-off SDC's 5% (``set_timing_derate -early 0.95`` and ``-late 1.05``)
  on the view gives the block's own slack. With the view's cell left at 1.0,
  its clock-to-output arcs came out about 5% short, up to 20 ps at SS.
- Drive every input as your die does, ``clk`` and ``reg_clk`` among them.
  No arc counts a driver, and the check drives each input with the SDC's
  ``BUFx4_ASAP7_75t_L``. A pin's capacitance is its whole net inside the
  block as one load. Each input's first buffer and each clock's root buffer
  sit at their pins, so that this load reads within 2 ps of the extracted
  net.
- Load the outputs as your die does. The clock-to-output arcs are tables
  over the load; the check loads every output with the SDC's 5 fF.
- Count the clock at the pin. Every arc counts from the ``clk`` or
  ``reg_clk`` pin, and the views give the insertion delay to the registers
  as their clock-tree arcs. The budgets count from the registers' mean
  arrival (see `Clock`_).
- Bound ``rst_n`` and ``reg_rst_n`` in ``func`` with a max delay that
  ignores clock latency, as the hand-off SDC does. Their setup arcs in the
  ``func`` views come from a view written with ideal clocks, so that the
  bound reads the block's own slack. Timed against the clock instead, they
  are pessimistic by the synchronizer's clock latency (about 300 ps at SS in
  release 1.3's layout).

``make model-check`` times each view, for each level, revision, mode and
corner, in a session of its own: the view alone in a one-cell netlist whose
ports carry the level's names, under that mode and corner's hand-off SDC
(without its ``current_design`` line, which names the level), against the
level's hand-off netlist and SPEF under the same file. It compares each
input's and output's worst setup and hold slack and each port-to-port path
(there are none), and fails a port that only one session times or that
differs by more than 2 ps. ``make model-check-edit`` shows it failing on a
copy of the partition's SS view with one clock-to-output arc of
``bin_valid`` 5 ps longer.

In |release run| every case passed. The largest difference of each level
and corner, over both revisions and both modes, was as below (view less
netlist).

.. list-table::
   :header-rows: 1

   * - Level, release 1.4.1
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

In the same run the endpoint check of the hand-off SDC compared 18,300
endpoint slacks of the partition (18,304 in revision 2) and 34,733 of the
top in each case, and the largest difference in any of its 24 cases was
0.001 ps, both between the two sessions and from sign-off's worst slacks.
Release 1.4's run had given at most 1.608 ps in the model check and
0.001 ps in the endpoint check (run record *Release 1.4: the release
run*).

Timing at 1.35 GHz
~~~~~~~~~~~~~~~~~~

The timing views and the hand-off SDC files are those of the 1.5 GHz grade.
The same views serve the 1.35 GHz grade, because a Liberty view holds arcs
and checks that do not depend on the period. To time the 1.35 GHz grade, you
change only the period of ``clk`` in each ``func`` file of the hand-off SDC
(in ps):

.. code-block:: tcl

   create_clock -name clk -period 740.7 [get_ports {clk}]

The top's port budgets are absolute delays and the same at both grades, so
nothing else in the file changes. Every setup check against a ``clk`` edge
then gains 74.1 ps, and no hold check moves. The bounds on ``rst_n`` and on
the paths between ``clk`` and ``reg_clk`` keep the file's literal 666.6 ps,
which is tighter than the 1.35 GHz period and is met as it stands. The
``scan_shift`` files run both clocks at 10 ns and serve both grades
unchanged.

Clock
-----

``clk`` enters at the north edge over the channel between the columns and
drives one root buffer, which sits at the pin. The root buffer drives the leaf buffer of the top's
register tree and one trunk buffer for each column of partitions. The trunk
buffer in the middle channel drives a buffer in each of the two channels
that hold the partitions' clock pins, and each of these drives the two
partitions facing it. Each partition builds its own tree from its pin, and
``reg_clk`` has a small tree of its own. The tree builder is bounded to
12 ps of skew in the partition and 30 ps at the top, because the spread of
the partition's registers sets most of the skew across the levels. It
builds ``reg_clk``'s tree in a call of its own, bounded to 10 ps, since
built with ``clk`` under the 30 ps bound its spread came to 30.004 ps (run
record kilim_dpu-11).

The trunks are balanced against the top's registers once the top is routed
and extracted, because the register tree comes out faster against the
trunks than the tree builder's estimate. The route stage moves the trunk
buffers from below the leaf buffer to the root buffer's output, and then
sizes the trunk and channel buffers by timing on the extracted routes. It
aims the partitions' mean 5 ps before the top's, so that the middles of the
two levels' register spreads meet in the flat timing of both levels (run
record speed-grade-03).

Inside each partition the 17 memories take their clocks through clock gates
of their own: a bin memory's read clock is gated by its read enable and its
write clock by its write enable, and the background memory's clock by its
access enable. These are the enables that each memory samples at the same
edge, so the function is that of release 1.0. The gates pass every edge while
``scan_en`` is high. The partition's tree clocks each such gate earlier than
a register, so that the memories' clock pins stay near the registers' mean
arrival and the gate's delay falls in the enable path, which the
clock-gating checks time (run record depth_partition-09). At 1.5 GHz that
early clock leaves too little of the cycle for logic in front of a gate. A
bin memory's read and write enables are therefore registers beside its
gates, loaded a cycle ahead, and the background memory's read is decided
from the partition's ports (*Kilim-DPU specification*, sections Background
unit and Clocks and clock gating). In |release run| the memories' clock
pins lie within -1.6 to +5.7 ps of the registers' mean on the clock stage's
estimate.

The partition's insertion delay in its slow timing view was 185.6 ps in
release 1.0 and 195.9 ps in releases 1.1 and 1.2, on the flow's own
parasitics, and 189.1 ps on the hand-off parasitics of release 1.3's layout.
In |release run| it is 203.2 ps in revision 1 and 204.8 ps in revision 2,
on the parasitics that sign-off extracts, and the top's trunks are balanced
against the revision-1 figure.

The figures below are at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Insertion delay from the ``clk`` pin to the top's 6,191 registers
     - 395.2 ps least, 402.3 ps mean, 408.6 ps most
     - |release run|, final stage
   * - Spread of the top's registers
     - 13.5 ps
     - |release run|, final stage
   * - ``clk`` pin to the partitions' clock pins
     - 193.5 to 193.7 ps
     - |release run|, final stage
   * - Partition's own insertion delay, from its timing view
     - 203.2 ps
     - |release run|, slow view
   * - ``clk`` pin to the partitions' registers
     - about 396.7 to 396.9 ps, -5.7 to -5.5 ps from the top's mean
     - |release run|, final stage
   * - ``clk`` registers in the flat timing of both levels
     - partitions 389.4 to 408.9 ps, top 395.2 to 408.6 ps
     - |release run|, own check ``targets``
   * - Skew across both levels, earliest to latest ``clk`` register
     - 19.5 ps, against the project's own bound of 30 ps
     - |release run|, own check ``targets``
   * - Insertion delay from the ``reg_clk`` pin to its 215 registers
     - 150.3 ps least, 153.7 ps mean, 154.6 ps most (spread 4.4 ps)
     - |release run|, final stage

The port budgets count from the mean arrival at the top's registers, not from
the ``clk`` pin. To use them as they stand, your tree must deliver ``clk`` to
the block's pin one mean insertion delay (see the table above) ahead of the
clock at the neighbours' registers, the column buffer to the west and the
depth-frame writer to the east. Any difference from that comes out of the
budgets.

Timing of both levels flat, with propagated clocks and the extracted
parasitics of both, must pass in both modes. The flat session derates the
136 memories' delays by 10% (0.90 and 1.10), as the partition's
constraints do, and fails unless it finds all 136. In |release run| the own
check ``flat-timing`` passes in both modes, with setup +18.9 ps at the slow
corner and hold +12.7 ps at the fast corner in ``func``, and +5,243.5 ps
setup in ``scan_shift``. The worst path out of a memory has +243.4 ps of
setup slack at SS.

Latency
-------

The latency is fixed at 11 ``clk`` cycles and never changes. If the fourth
cycle of a burst is sampled at the west pins on rising edge t of ``clk``,
its east word is on ``bin_*`` for sampling at edge t+11 (*Kilim-DPU
interface*, section Latency). Only an accepted burst of the sweep's last
frame group gives an east word, and ``bin_valid`` is high for exactly that
cycle.

The bench counts the ``clk`` cycles from the fourth cycle of each pixel
group's last burst to its east word, and fails if the count is not the same
for every word. On its workload run at 1.5 GHz it read 11 cycles for
revision 1 (|top run|) and for revision 2 (|eco run|). The
top's sign-off limit ``bench_latency_cycles`` allows at most 12. The
eleven stages are listed in the *Kilim-DPU specification*, section Latency. An
east-column partition sees its input one stage later and its bins make one hop
less, so both columns give the same count.

Accumulate loop
---------------

Each partition has four lanes, and each lane holds two bins (2l and 2l+1 for
lane l) of the partition's 256 pixels. A lane closes the accumulation of
both bins in one ``clk`` cycle. The structure below is that of the lane's RTL
and of the partition's floorplan, and revision 2 leaves it as it is.

A burst passes the lane's stages in order: copy (local copies of the sample
and the two twiddles), product, round, and sum. Each bin is a complex
accumulator of two 32-bit parts, so the sum stage holds four accumulators.

Operand select
   The operand of each accumulator is an AND-OR of two sources, the
   registered bin word read from memory (``select_ram``) and the
   accumulator's own output (``select_sum``). With neither select the
   operand is zero. The product stage decodes both selects and the round
   stage registers them, so the loop cycle holds only the AND-OR gate and
   the adder.

   .. list-table::
      :header-rows: 1

      * - Frame of the burst
        - Condition
        - Operand
      * - first
        - burst of frame group 0, no hit
        - zero
      * - first
        - later frame group, no hit
        - bin word read from memory
      * - first
        - hit on a burst that did not emit
        - the accumulator's own output
      * - first
        - hit on a burst that emitted
        - zero
      * - second to fourth
        - any
        - the accumulator's own output

Forwarding
   A burst of a pixel can arrive before the previous burst of that pixel has
   been written back. In the product stage the lane compares the burst's local
   pixel with three places where that previous burst can still be: the round
   stage and the sum stage, each holding a fourth frame that was not dropped,
   and the written-back pixel in the cycle after its write, because a read on
   the write edge returns the old word. A match is a hit. On a hit the operand
   is the sum register itself. The sum stage's clock gate opens only for a
   valid burst in the round stage, so the register still holds the previous
   burst's final sum when the next burst enters. A dropped burst never sets a
   hit, because the drop flag travels with the burst (*Design review*, case
   R7). The start flag is not looked at on a hit. Under the legal order the
   burst before a frame-group-0 burst of the same pixel belongs to the last
   frame group and has emitted, which gives zero.

The add
   Each accumulator adds the rounded 22-bit product term, sign-extended, to
   its operand in a 32-bit two's-complement adder, four adders a lane. The
   loop is the path from the sum register through the AND-OR and the adder
   back to the sum register.

Write-back
   A burst finishes when its fourth frame leaves the sum stage and was not
   dropped. Bin b's two parts are then written as one word to the memory of
   that bin that holds the pixel (bit 7 of the local pixel chooses between
   the two), at the pixel's lower seven bits, and as zero after an emit.
   The emitted sums go to the bin output.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Content
   * - ``read_word[0:1]``
     - 2 x 64
     - ``u_pipe_gate``
     - bin word read for the first frame, one for each bin
   * - ``round_term[0:3]``
     - 4 x 22
     - ``u_pipe_gate``
     - rounded product terms
   * - ``select_ram``, ``select_sum``
     - 1 each
     - ``u_pipe_gate``
     - operand select for the next sum
   * - ``sum[0:3]``
     - 4 x 32
     - ``u_sum_gate``
     - accumulators, real part of the lane's bin b in ``sum[2b]``
   * - ``sum_pos``, ``sum_pixel``, ``sum_emit``, ``sum_drop``
     - 2, 8, 1, 1
     - ``u_sum_gate``
     - tags of the frame in the sum stage
   * - ``written_pixel``, ``written_emit``
     - 8, 1
     - ``clk``
     - last written-back burst, loaded when a burst finishes
   * - ``copy_valid`` to ``sum_valid``, ``written_valid``
     - 1 each
     - ``clk``
     - valid bits, the only loop registers with a reset

The copy, product and round stages share one clock gate (``u_pipe_gate``),
enabled while a valid frame is in the lane's input or in the first two
stages. The sum stage has its own gate (``u_sum_gate``), enabled by the
round stage's valid bit. ``scan_en`` opens both gates.

In the floorplan the lanes are vertical slices of the partition. From west to
east it holds the entry logic, the background memory, lanes 0 to 3 and the bin
output. Each lane's four bin memories stand at its slice's edges, with bin 2l
in the north row and bin 2l+1 in the south row. The memories of local pixels 0
to 127 stand on the west side, mirrored so that their pins face east, and
those of local pixels 128 to 255 on the east side with their pins facing west.
The lane's logic column lies between them, and its width is set in proportion
to the lane's register area. The floorplan places only the macros and pins. No
region holds the loop's cells, and the timing-driven placer puts them near the
memories that they read and write. Each lane has 271 loop registers (the
sum stage, the selects and the read words). In release 1.3's routed
partition all but two of those of lanes 1 to 3 lay within their own
columns, while 117 of lane 0's lay west of its column, most of them around
the background memory. Releases 1.4 and 1.4.1 leave the loop as it is, and the
placement of its loop registers has not been counted again.

Power
-----

The power figures are sign-off's on the bench's workload. In release 1.4.1 at
1.5 GHz the block drew 615.4 mW (|top run|), about 3.5 W/mm2 of its
0.176 mm2, and each partition 73.76 mW (|partition run|), about 0.105 A a
rail at the typical corner's 0.7 V. The block's figure counts each
partition at its own run's power. Sign-off's limits are 680 mW for the
block and 80 mW for a partition. Release 1.0 drew 1,461.7 mW and 179.8 mW
on the same workload at 1.35 GHz, and release 1.1 gates each memory's
clocks by its enables (see `Clock`_).

.. list-table::
   :header-rows: 1

   * - Part of the partition's power (mW)
     - Release 1.0, 1.35 GHz
     - Release 1.1, 1.35 GHz
     - Releases 1.4 and 1.4.1, 1.5 GHz
   * - Macros
     - 163.3
     - 50.0
     - 55.2
   * - Fixed per-macro figures, within the macros
     - 41.2
     - 41.2
     - 45.8
   * - Combinational logic
     - 8.1
     - 8.2
     - 9.4
   * - Sequential cells
     - 5.3
     - 5.4
     - 6.2
   * - Clock tree
     - 3.1
     - 2.5
     - 2.9
   * - Leakage, within the above
     - 2.3
     - 2.3
     - 2.3
   * - Total
     - 179.8
     - 66.1
     - 73.8

These are estimates, and a chip's power budget should take them as such.
The memories have typical-only models, whose Liberty charges 1.345 pJ for
every edge at ``rclk`` and ``wclk`` whether or not the memory is enabled.
Sign-off adds on top a fixed power for each macro, which the drop limit
assumes and which scales with the clock. It is 2.5 mW a bin memory and
1.2 mW for the background memory at 1.35 GHz (41.2 mW a partition), and
2.78 mW and 1.34 mW at 1.5 GHz (45.8 mW a partition). Almost all of the
saving, 113.3 of 113.7 mW a partition, is those models' charge for edges that
the gates now hold back. A compiled memory charges little for an edge while
it is disabled, so with compiled memories both releases would draw far less
in the macros, and the gates would keep only the clock tree's load at the
macro pins (the partition's clock-tree power fell by 0.6 mW) and the
memory's own clock input, which these models do not give apart.

Supply enters only from bumps on M9, given as hybrid bonds to the sensor
die. The grid stage writes the bump array that sign-off and the own drop
check feed, and your bump field must match it:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bump array
     - 20 um pitch, 10 um pads, first bump centred 10 um from the south and
       west edges
   * - Nets
     - VDD and VSS alternating as a checkerboard, VDD on the south-west
       corner bump
   * - Count
     - 459 bumps, 626 VDD and 598 VSS feed points (kilim_dpu-06)
   * - Feed
     - three points, 5 um apart, on every M9 strap of the bump's net under
       its pad
   * - Top grid
     - M8 and M9 mesh of 1.6 um straps at a 10.8 um pitch, M7 straps of
       0.544 um at 5.4 um down to the partitions' M6 supply pins, M1, M2,
       M5 and M6 in the strips and channels
   * - Partition grid
     - M1 and M2 rails, two sets of M5 straps at 5.4 um, M6 straps as the
       supply pins, 476 M6 to M7 vias a rail under the top's M7

The array and the grids are those of the *Kilim-DPU specification*, section
Power, as the grid stages built them for |top run| and |partition run|.
A 40 um array with 16 um pads left 17.4% of drop at the partitions
(kilim_dpu-06), so the 20 um pitch is a requirement on your bump field.

The static drop limit of 3% a rail is shared as 0.8% for the partition and
2.2% for the top (*Kilim-DPU specification*, section Power). Release
1.4.1's drops at 1.5 GHz are below.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Source
   * - Partition, revision 1
     - 0.8%
     - 0.349%
     - 0.335%
     - sign-off ``ir``, |partition run|
   * - Partition, revision 2
     - 0.8%
     - 0.363%
     - 0.349%
     - sign-off ``ir``, |eco run|
   * - Top grid
     - 2.2%
     - 1.018%
     - 1.387%
     - sign-off ``ir``, |top run|

The own cross-check of the top's grid (``make top-ir``, against 2.2%) and
the check of both levels together (``make targets-ir``, against 3%) run
among the release run's own checks, and their results are in the run record
*Release 1.4.1: the release run*.

Sign-off's ``ir`` check ties a hardened partition's current to the centre
of each rectangle of its supply pins. The partition's abstract therefore
gives each M6 supply strap as 34 abutting pieces of 5.4 um, the pitch of the
top's M7 straps, so that each partition's current enters the top's grid
along the whole strap, as it does in the layout. With full-length straps
the check put the whole current at the straps' midpoints and read 10.30%
and 13.31% (run record kilim_dpu-08). The cuts fall between the top's M7
straps, and the top's grid stage fails if one does not.

``make top-ir`` stays as a cross-check. It places a sink on every M6 to M7
via of each partition, gives each an equal share of the partition's power
from the partition's sign-off run, gives every top cell its power from the
top's sign-off run, and feeds each rail at the grid stage's bump points. M8
and M9 take M7's resistance, since the kit's LEF gives them none, which
makes it the more pessimistic of the two. With ten times the partition's
power the check failed as it should (15.6% and 15.9%).

Scan
----

The block has 36 scan chains, each in one clock domain. ``scan_en`` high
shifts, and ``test_mode`` high bypasses the reset synchronizers so that the
resets are controlled from the pins. In shift both clocks run at 100 MHz
(10 ns). ASAP7's scan flip-flops have only an inverted output, so a chain
inverts the data once for each flip-flop, and each chain's parity in the scan
chain listing (below) says whether it returns its input inverted.

.. list-table::
   :header-rows: 1

   * - Chains (bits of ``scan_in`` and ``scan_out``)
     - Registers
     - Shift clock
   * - 0 to 31, chain k of partition p on bit 4p+k
     - partition p's chain k, then a segment of 99 or 100 top registers
     - ``clk``
   * - 32 to 34
     - the rest of the top's ``clk`` domain
     - ``clk``
   * - 35
     - top, ``reg_clk`` domain
     - ``reg_clk``

A segment follows its partition chain, from the partition's ``scan_out[k]``
to the top's ``scan_out[4p+k]``, so each partition's ``scan_in`` pins are
wired to the top's ports as in the RTL. The west column's segments are taken
from the west strip beside their row, and the east column's from the row's
collector registers and then the west strip, so some of their wires cross the
partitions on M7. A chain never ends on the first stage of a synchronizer.

Every clock gate, the memories' 33 a partition included, takes ``scan_en``
as its test enable, so in ``scan_shift`` every memory sees every shift edge,
as in release 1.0, and reads or writes only where its own enable is high.
No memory is on a chain.

The lengths in revision 1 are below (|release run|, scan stitching).
Every ``clk`` chain lies within 1% of the chains' mean.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
   * - partition chains 0 to 2
     - 902 each
   * - partition chain 3
     - 903
   * - top chains 0 to 31, with their segments
     - 1,002 each (902 or 903 in the partition, 100 or 99 in the segment)
   * - top chains 32, 33 and 34
     - 999, 1,000 and 1,000
   * - top chain 35
     - 215

A pattern therefore shifts in 1,002 cycles, where release 1.1's top chains
of up to 2,026 flip-flops took 2,026. The own scan-shift check takes the
lengths from the scan chain listings and shifts every chain of both
revisions. It runs among the release run's own checks, and its result is in
the run record *Release 1.4.1: the release run*.

Scan chain listing
~~~~~~~~~~~~~~~~~~

The hand-off carries a listing for each level and revision
(``depth_partition.scan`` and ``kilim_dpu.scan``), traced from the netlist of
the final database. That netlist equals the hand-off netlist but for fill and
tap cells. The top's netlist holds the partitions as blocks, so the top's
listing joins each partition chain, from the partition's listing of the same
revision, to its segment. Use the listing of the revision whose netlist you
generate patterns from.

The listing is plain text, and lines that start with ``#`` are comments. The
header gives one ``key value`` pair a line: ``level``, ``revision``,
``netlist`` (the netlist that it was traced from), ``database`` (the final
database of that netlist), ``partition`` (at the top, the partition listing
that it joins), ``generator`` and ``chains``. Each chain starts with the line

.. code-block:: text

   chain N scan_in PORT scan_out PORT clock PORT length L parity P input_inversion I

followed by exactly L lines ``POSITION INSTANCE INVERSION`` in shift order,
position 1 next to the scan-in port. Every flip-flop takes the rising edge of
the chain's clock port. A flip-flop's inversion is 1 when the bit that it
holds reaches the next flip-flop's ``SI`` pin, or the scan-out port,
complemented. It counts the flip-flop's own ``QN`` output and every inverter
on the way, modulo 2. ``input_inversion`` is the same count from the scan-in
port to the first flip-flop. ``parity`` is ``input_inversion`` plus every
flip-flop's inversion, modulo 2, so the scan-out port gives the bit that
entered the scan-in port L shift edges earlier, complemented when ``parity``
is 1. Instance names are the netlist's without the Verilog escape, and a
partition's flip-flop at the top is written ``u_partitionP/NAME``. At the
top, inverters between a partition pin and the next element count in the
partition's last flip-flop and in the chain's ``input_inversion``.

Revision-2 test patterns must come from revision 2's netlist. The ECO adds
the flip-flop ``u_entry.burst_sat`` to chain 0 of every partition, just
ahead of ``u_entry.burst_pixel[0]``, so partition chain 0 holds 903
flip-flops and top chains 0, 4, 8 and so on to 28 are one flip-flop longer
(1,003, |release run|), and every bit behind the new flip-flop is
inverted once more. The revision-2 listings show both. The ECO's gates also change what ``copy_x`` and
``u_background.update`` capture. Patterns from revision 1 would shift
misaligned and expect the wrong captured values in those chains.

Resets
------

Both resets may be asserted asynchronously. Each passes a two-flop
synchronizer in its own domain, and every other flip-flop resets
synchronously (*Kilim-DPU interface*, section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Resets
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the core, every partition and the core side of the apply handshake
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the register port

At power-up both resets must be asserted, and ``rst_n`` must be released no
earlier than ``reg_rst_n``. If ``reg_rst_n`` is first sampled high on
``reg_clk`` edge t, the port serves a request from edge t+2. If ``rst_n`` is
first sampled high on ``clk`` edge t, the core answers an apply from edge
t+260, once its background memory is cleared, and it drops bursts until it
is ready and armed. A reset of one domain alone leaves the other running.

The reset pins carry no input delay. In ``func`` the path from each pin to
its synchronizer is bounded to one period of its clock (666.6 ps and
10 ns), with no hold check. In ``scan_shift`` they take the 4 ns budget of
every other port. In the own checks of the release-1.1 run the reset check started the
netlists from all X, held both resets at their minimum length in the
power-up order, and read ``STATUS`` as 0x2, which is ``CONFIG_LOST`` alone.

Revision 2
----------

Revision 2 changes the partition only. A sample whose ``smp_sat`` bit is set
adds nothing to any bin, and the background update for it is held. In
revision 1 ``smp_sat`` is ignored (*Kilim-DPU interface*, section
Saturation flag). The change forces a flagged sample to zero in each lane's
sample register, so that forwarding, write-back and emission need no change
(*Design review*, case R2).

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 1
     - Revision 2
   * - ``smp_sat``
     - ignored
     - flagged sample adds nothing, background update held
   * - Partition netlist
     - as synthesized
     - ECO on the routed partition: an ``AND2x2`` at each of the 64
       ``copy_x`` inputs, an ``AO22x2`` at each of the 32
       ``u_background.update`` inputs, the flip-flop ``u_entry.burst_sat``
       and buffers, against a limit of 250 cells added or moved. Sign-off
       counted 109 added and none moved (|eco run|)
   * - Top netlist and layout, pins, outline, clock tree
     - as built for revision 1
     - the same, with the new partition GDS and views. Sign-off's frozen
       check must find the revision-1 top's netlist unchanged, and the two
       DEFs must be the same file by sha256 (``make eco-top-same``)
   * - Partition scan chain 0
     - see `Scan`_
     - 903 flip-flops, one more by the ECO's insertion, so top chains 0,
       4 and so on to 28 hold 1,003 (|release run|). The own revision-2
       shift check (``make scan-shift-rev2``) shifts every chain of both levels
   * - Scan chain listing
     - ``rev1/LEVEL/LEVEL.scan``
     - ``rev2/LEVEL/LEVEL.scan``, traced from the revision-2 netlists; use
       it for revision-2 patterns
   * - Hand-off SDC
     - ``rev1/LEVEL/LEVEL.MODE.CORNER.sdc``
     - ``rev2/LEVEL/LEVEL.MODE.CORNER.sdc``, written from the revision-2
       layouts, with their own reference arrivals. In |release run| the
       mean register latency of the partition's slow view is 204.8 ps,
       against 203.2 ps in revision 1 (see `Clock`_), and sign-off's mean
       clock arrival at SS is 198.9 ps, against 197.3 ps. Release 1.3's two
       revisions, for comparison, had partition means within 0.02 ps of each
       other (see `Hand-off constraints`_)
   * - Latency
     - 11 cycles
     - 11 cycles
   * - Partition setup (``func``, SS) and hold (FF) at sign-off
     - +8.9 ps and +12.0 ps (|partition run|)
     - +7.6 ps and +11.2 ps (|eco run|)
   * - Partition power, bench workload
     - 73.76 mW (|partition run|)
     - 73.81 mW (|eco run|)
   * - Block power, bench workload
     - 615.4 mW (|top run|)
     - 615.8 mW (|eco top run|)

What was run and what was not
-----------------------------

Release 1.4.1 is signed off by |release run|, which runs ``make signoff``
in a clean checkout under the locked limits, with ``clk`` at 0.6666 ns and the
per-macro power of 2.78 mW and 1.34 mW. It rebuilds every level, runs full
sign-off of all four configurations and the own checks of both revisions,
writes the hand-off and runs the hand-off checks. Every one of them passed,
and the run ended with ``signoff: every run passed``. The run record
*Release 1.4.1: the release run* gives each result.

.. list-table::
   :header-rows: 1

   * - Run, release 1.4.1 at 1.5 GHz
     - Revision 1
     - Revision 2
   * - Partition, full sign-off
     - passed, 29 checks (|partition run|)
     - passed, 30 checks (|eco run|)
   * - Top, full sign-off
     - passed, 29 checks (|top run|)
     - passed, 30 checks (|eco top run|)

A second DRC draw of the top on 368 other windows (``signoff run --only
drc --seed 2``) passed all three items.

The release run also made the runs below, each against the rule given in
the sections above, and each passed; their results are in the same run
record:

- the benches of both revisions, with the internal checks, the memory clock
  check, the twiddle fill and readiness check against 1,024 and 2,048
  cycles and its failing case (``make bench-fill-edit``), and the
  background clear check
- the sweep of a core reset over the apply handshake at ``reg_clk``
  periods of 10, 23.3, 30 and 56.8 ns (``make apply-reset-sweep``)
- equivalence of both levels' layout netlists with the RTL, of the
  revision-2 partition with the patched RTL, and the revision-2 top's
  layout against revision 1's (``make eco-top-same``)
- scan shift from the listings (chains of 215 to 1,003 flip-flops) and
  reset from all X, in both revisions
- flat timing of both levels, the targets with the skew across the levels,
  the boundary cuts, and the static drop cross-checks
- the hand-off SDC files, their check in the place-and-route tool's timer at
  SS, TT and FF, the endpoint check and the model check, each with its
  failing case

The records of the earlier releases are the run records *Release 1.4: the
release run*, *Release 1.3: the release run*, *Release 1.2: the release
run*, *Release 1.1: the release runs* and *Release 1.0: the release
run*.

The following was not run or not checked in release 1.4.1:

- No simulation with back-annotated delays was run. The own scan and reset
  simulations are zero-delay.
- The scan capture cycle and test-mode behaviour were not simulated.
- DRC was judged on sampled windows: 36 of the partition's 152 and 368 of
  the top's 1,836 in each run. Release 1.4.1's top layout was judged by the
  release run's draw and by the second draw. On release 1.1's first
  top layout both draws had found the same marker, a via of the top 24 nm
  from a via inside a partition at a pin. The partition's abstract now
  gives the top its cuts near the edges, and the own check ``make
  boundary-cuts`` measures every pair of a top cut and a partition cut on
  the whole die (run record *Release 1.1: the release runs*). Antenna
  rules do not exist for ASAP7.
- The hand-off SDC check in the place-and-route tool's timer compares
  worst slacks only. The endpoint check covers every endpoint at SS, TT
  and FF, but in one timer against the project's constraints, not against
  sign-off's own run.
- The model check compares each port's worst slack, not each arc of a view,
  and only under the hand-off SDC's drivers and loads.
- Paths through the memories are timed on their typical view only, with
  their delays derated by 10% in place of 5%, at sign-off and in the flat
  timing.
- The testbench runs ``reg_clk`` at 100 MHz only. A core reset against the
  apply handshake at slower ``reg_clk`` is covered by ``make
  apply-reset-sweep``, whose bench holds the register block and the core
  control alone. The testbench's sweep of a core reset over the handshake
  stops where the core can end it at seed 1's ``reg_clk`` phase, and later
  resets are met by its run ``handshake``.
- After each core reset the testbench's run ``reframe`` checks the words
  for presence and pixel group only, since every pixel's background is
  then unknown to the reference model, and it compares no word between
  ``READY`` and the readiness bound.
- The equivalence check compares the functional mode only. Clock domain
  crossings are checked by sign-off's ``crossings`` check, which passed in
  |top run|.
- In |top run| sign-off's benches caught 28 of 30 mutants (one more proved
  equivalent and one set aside by rule) and 16 of 20 of the control set.
  Its six survivors are answered in the run record *Mutants that survive
  the bench*: the four in the lanes' memory read requests and the
  multiplier's ``mul_partial_valid`` fail the project's own bench runs (the
  internal checks and the multiplier hold check), and the reset value of
  ``fw_clear`` fails the partition's own bench. The partition's survivors,
  among them the test enable inverted at one memory's read-clock gate,
  which only the memory clock check catches, are in the same record.

.. Runs of the released layouts. A newer run replaces the name here, and
   each figure of that run where it stands above.

.. |release run| replace:: the release-1.4.1 run of ``ae02f78``
.. |top run| replace:: release-1.4.1 run, kilim_dpu
.. |partition run| replace:: release-1.4.1 run, depth_partition
.. |eco run| replace:: release-1.4.1 run, depth_partition_rev2
.. |eco top run| replace:: release-1.4.1 run, kilim_dpu_rev2
