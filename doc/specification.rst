Kilim-DPU specification
=======================

Kilim-DPU is the streaming depth processor of a stacked swept-source OCT
sensor. One block serves a 64x32-pixel tile: it takes four 12-bit samples per
cycle at 1.5 GHz, removes each pixel's running background, multiplies by
nonuniform-DFT twiddles and accumulates eight complex depth bins per pixel
over a sweep of up to 4,096 frames. The die carries 16 blocks for a 256x128
array. What is seen at the ports and registers is given in the interface
document (*Kilim-DPU interface*); this document gives the structure behind it.

The block is built on ASAP7 as one top level, ``kilim_dpu``, with eight
hardened copies of one partition, ``depth_partition``. Each partition serves
256 pixels with 17 SRAM macros, so the block holds 136.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Function
   * - ``kilim_dpu``
     - top
     - input registers, burst framing and checks, dealing, twiddle engine and
       tables, row entry registers, register block, apply handshake, reset
       synchronizers, bin collector
   * - ``depth_partition``
     - partition
     - entry and forward registers, background unit, four lanes, bin output
   * - ``depth_lane``
     - partition
     - two bins: local sample and twiddle copies, multipliers, accumulate
       loop, four bin memories
   * - ``bin_ram``, ``background_ram``
     - partition
     - wrappers of ``fakeregfile_128x64`` and ``fakeram7_256x32`` with their
       clock gates, and in ``bin_ram`` the enable registers of the gates
   * - ``clock_gate``
     - both
     - wrapper of the kit's integrated clock gate, test enable from
       ``scan_en``
   * - ``sync_2ff``, ``reset_sync``
     - top
     - two-flop synchronizers of plain flip-flops

The number of bins per pixel, ``BINS``, is a package parameter at 8. It sets
the lane count at ``BINS``/2 and the east bus at 128 x ``BINS`` bits. Values
from 4 to 10 are accepted.

Partition interface
-------------------

The top sends every window that it passes to all four rows. Each partition
takes the windows whose ``dl_pixel[0]`` equals its ``side`` strap, and takes
sample j = its row from the top's row copy. All ``dl_*`` inputs come from
registers: the top's row entry registers for the west partition, and the west
partition's ``fw_*`` registers for the east one.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``clk``, ``rst``
     - 1
     - in
     - north
     - core clock; synchronous reset, active high
   * - ``side``
     - 1
     - in
     - north
     - column strap: 0 west, 1 east
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - north
     - four scan chains on ``clk``
   * - ``dl_valid``
     - 1
     - in
     - west
     - a cycle of a passed window
   * - ``dl_pos``
     - 2
     - in
     - west
     - position k of the cycle in its window
   * - ``dl_pixel``
     - 9
     - in
     - west
     - pixel group g of the window's first cycle
   * - ``dl_start``
     - 1
     - in
     - west
     - the window is of frame group 0: accumulate from zero
   * - ``dl_emit``
     - 1
     - in
     - west
     - the window is of frame group G-1: emit and store zero
   * - ``dl_drop``
     - 1
     - in
     - west
     - with k = 3: drop the whole burst
   * - ``dl_sample``
     - 12
     - in
     - west
     - the row's sample
   * - ``dl_sat``
     - 1
     - in
     - west
     - the row's saturation flag
   * - ``dl_twiddle``
     - 256
     - in
     - west
     - the eight twiddles of frame f+k, bin b in bits ``32b+31:32b``,
       imaginary part in the upper half
   * - ``dl_bg_shift``, ``dl_out_shift``
     - 4, 5
     - in
     - west
     - configuration, constant while the core is ready
   * - ``dl_clear``
     - 1
     - in
     - west
     - background clear: while high, the partition writes zero to
       consecutive addresses from 0, one a cycle
   * - ``fw_*``
     - as ``dl_*``
     - out
     - east
     - registered copy of ``dl_*``, but ``fw_valid`` and ``fw_clear`` are 0
       after each clock edge at which ``rst`` is high
   * - ``ub_valid``, ``ub_pixel``, ``ub_data``
     - 1, 9, 256
     - in
     - west
     - upstream bins from the west partition of the row (zero for it)
   * - ``bin_valid``, ``bin_pixel``, ``bin_data``
     - 1, 9, 256
     - out
     - east
     - registered OR of ``ub_*`` and the own lanes' bins

The top holds ``dl_clear`` high for 256 cycles after a core reset, while the
core is not ready. The two partitions of a row never emit in the same cycle,
because a window goes to one column only.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - Work
   * - 1
     - top, west
     - input register at the pins
   * - 2
     - top, row entry
     - framing and checks, twiddle select, dealing, row copies
   * - 3
     - partition entry
     - input register (east partition: the forward hop), and the background
       memory read, addressed from the ``dl_*`` ports
   * - 4
     - background
     - read word registered (``ram_word``), burst stage registers
   * - 5
     - background and lane
     - average select and subtract, local copies of sample and twiddles in
       each lane
   * - 6 and 7
     - lane
     - multiply and round
   * - 8
     - lane
     - accumulate loop
   * - 9
     - bin output
     - scale, saturate, OR with ``ub_*``, output register
   * - 10
     - east partition
     - bin output register of the east partition, which takes the west
       partition's bins as ``ub_*``
   * - 11
     - top, east
     - collector register at the pins

The east partition sees its input one stage later and its bins make no hop, so
both columns give L = 11. Release 1.4 moved the background memory read from
stage 4 into the port cycle of stage 3 and registers its word at stage 4.
Nothing else moved, no stage was added and nothing stalls, so the block stays
cycle-exact with the reference model.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size
     - Use
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6 um, one read and one write port, pins on one long edge
     - bins: bin 2l+k of local pixel p in macro 2k+p[7] of lane l, at address
       p[6:0], real part in bits 31:0
   * - ``fakeram7_256x32``
     - 8.36 x 42.0 um, one port
     - background average of local pixel p at address p

Neither macro has a usable Verilog model in the kit, so the project keeps its
own models in ``models/``. A read returns the word as it was before a write of
the same edge. The layout treats both as black boxes with the kit's LEF and
Liberty.

Background unit
---------------

The background unit keeps each local pixel's 32-bit average in the
single-port ``fakeram7_256x32`` and shares the port in a fixed order: the
read of a burst's first frame, then the write-back of the last burst's
average, then the clear.

The read is made in the cycle in which a burst's first frame is at the
partition's ``dl_*`` ports, and the macro samples it at the same edge as the
entry register. It is therefore decided from the ports. ``read_now`` is
``dl_valid`` with ``dl_pos`` = 0 and ``dl_pixel[0]`` equal to ``side``, and
the address is ``dl_pixel[8:1]``. The entry register cannot serve here,
because with no gap between two bursts it still holds the previous burst in
that cycle. The read word is registered in ``ram_word``, on a clock gate of
its own, when the entry stage holds a taken first frame. The background stage
then starts from registers: a select between ``ram_word`` and the update
register, the subtract, and the update of the average, which closes a
one-cycle loop through the update register across two bursts of a pixel.
``ram_word`` also holds the burst's base, the a0 that frames f+1 to f+3
subtract (release 1.3 kept it in a separate ``base_high`` register). When a
burst starts from the update register, ``ram_word`` takes that average in the
burst's first stage cycle.

The update register doubles as a one-entry write-back buffer. Its value is
written back in a cycle without ``read_now``, and the clear that follows a
core reset runs in cycles with neither. The macro's access enable, which
drives both its clock gate and ``ce_in``, is ``read_now`` or ``pending`` or
``fw_clear``, and ``we_in`` is the inverse of ``read_now``.

A first frame takes its average from the update register instead of
``ram_word`` when the pixel's write-back is still pending, or when the pixel's
previous burst is finishing in the entry cycle. A pixel that returns at a
frame-group boundary with no idle cycle thus takes its fourth update, a4,
from the update register in the cycle in which it subtracts. No stale word is
ever used. The read sees every write up to the end of the port cycle, and a
newer average can only be pending in that cycle, and then still pending in
the entry cycle where the hit logic compares it, or be finishing in the port
cycle or the entry cycle, which the hit logic's finish term covers.

Accumulate loop
---------------

A burst revisits each bin every cycle, sooner than a macro's read-to-write
distance. Each lane therefore closes its loop in one cycle: the operand for
the first frame of a burst is zero, the registered read data of the bin's
macro, or a sum of the same pixel still in flight; later frames take the
loop's own output. The 32-bit complex add follows the select. The sums in
flight cover the previous burst of the pixel until its write-back is visible
in the macro. A dropped burst never becomes a sum in flight. The loop keeps
its single cycle at 1.5 GHz, and releases 1.4 and 1.4.1 changed nothing in it.

Twiddle engine
--------------

The top's twiddle engine computes the twiddles of each frame group into a
table ahead of use, sequentially, on one shared multiplier. The multiplier
takes one 4-bit digit of b a cycle (the digit loop), 94 steps a frame.
Release 1.4 issues each multiply one cycle before it starts, with its
operands staged in registers. At the start it forms 3a, and each 2-bit half
of the next digit is decoded into a registered one-hot choice of a, 2a or 3a,
so that a digit product is two selections and one add. The added cycle lies
outside the digit loop, which still takes one cycle a step. A register inside
the loop would double its steps and break both of the interface's bounds
(about 1,036 cycles a fill and 2,103 to ready).

.. list-table::
   :header-rows: 1

   * - Figure (longest on the workload)
     - Release 1.3
     - Release 1.4
     - Bound
   * - fill of a frame group's table
     - 662 cycles
     - 754 cycles
     - 1,024 cycles
   * - ready after a configuration load
     - 1,354 cycles
     - 1,538 cycles
     - 2,048 cycles

The bench's twiddle fill check measures both figures in every run and fails
a run that exceeds a bound.

Clocks and clock gating
-----------------------

``clk`` (0.6666 ns, 1.5 GHz, in ``func``) and ``reg_clk`` (10 ns) are
asynchronous. In the ``scan_shift`` mode both run at 10 ns. The 1.35 GHz grade
of earlier releases (0.7407 ns) is covered by the same sign-off, because every
setup check gains 74.1 ps at the longer period and no hold check depends on
it.

Each lane gates its clock for each group of pipeline stages with its own
``clock_gate``, enabled by the valid bits of that group, so that a lane's
stages are clocked only while a burst passes through them. These enables
come from registers and pass with a wide margin.

Each memory's clocks come through clock gates of their own, two for a bin
memory (read and write) and one for the background memory. The tree clocks
these gates one stage earlier than the registers (see `Clock structure`_),
which leaves too little of the cycle for logic in front of a gate. Each bin
memory's read and write enables are therefore registers inside ``bin_ram``,
beside their gates. The lane loads them one cycle ahead, and the same
register drives the gate and the macro's ``ren_in`` or ``wen_in``:

- read: ``in_valid`` with ``in_pos`` = 0 and not ``in_start``, for the memory
  that ``in_pixel[7]`` selects
- write-back: ``round_valid`` with ``round_pos`` = 3 and not ``round_drop``,
  for the memory that ``round_pixel[7]`` selects

The enable registers reset with the valid bits (synchronous ``rst``), so a
reset in mid-burst leaves no memory access behind. The background memory's
gate is the exception. Its read is decided at the ports, so its enable is
``read_now`` from the ``dl_*`` ports or one of two flip-flops (``pending``
and ``fw_clear``), as given in `Background unit`_.

Timing budgets
--------------

Sign-off times ``clk`` at 0.6666 ns with 22 ps of setup uncertainty and an
on-chip derate of 5%, raised to 10% on the memories because their views are
typical only. The memories' Liberty gives 218 ps from clock to output
(240 ps with the derate) and 50 ps of setup.

Every port path of the partition runs between a register inside it and one
in its neighbour (the top's row entry, the other partition's ``fw_*``
registers or the east partition's bin output). The sending side gets 45% of
the period and the receiving side 55%, both in revision 1 and revision 2:

.. list-table::
   :header-rows: 1

   * - Ports
     - Constraint
     - Outside
     - Left inside the partition
   * - ``dl_*``, ``ub_*``, ``rst``, ``side``, ``scan_en``, ``scan_in``
     - input delay
     - 300.0 ps
     - 366.6 ps
   * - ``fw_*``, ``bin_*``, ``scan_out``
     - output delay
     - 366.6 ps
     - 300.0 ps

Both count from the mean clock arrival at the partition's registers, and
the share left inside includes the setup uncertainty. The main margins
follow from these figures:

- A path from a memory's output to a register has about
  666.6 - 22 - 240 - 15 - 25 = 365 ps for its logic and wire, after the
  uncertainty, the derated clock-to-output, and 40 ps for the capturing
  register's setup and the margin. This is the budget of the background
  word into ``ram_word`` and of the bin memories' read data into the lanes'
  ``read_word`` registers.
- The background memory's read decision and address come from the ports,
  so they have the input share: about 366.6 - 22 - 50 = 295 ps from a
  ``dl_*`` pin to the macro's ``ce_in``, ``we_in`` and ``addr_in``. The
  background memory sits at the west end, next to these pins.

Resets
------

``rst_n`` and ``reg_rst_n`` each pass a two-flop synchronizer in their own
domain (bypassed by ``test_mode``). The bypass is built as two gated arms,
``test_mode`` with the pin and its inverse with the synchronizer's output, so
that with ``test_mode`` low the pin reaches nothing but the first stage. The
top pipelines the core reset to the
partitions' ``rst`` by two registers. All other flip-flops reset synchronously,
and only where the function needs it: data registers that a valid bit
qualifies have no reset.

Scan
----

Full scan. The RTL declares the scan ports with outputs tied low; the flow
swaps flip-flops for scan flip-flops after the floorplan and stitches the
chains by placement, each chain in one clock domain. ``scan_en`` gets a buffer
tree. At the top, each partition chain is followed by a segment of the top's
``clk`` flip-flops, from the partition's ``scan_out[k]`` to the top's
``scan_out[4p+k]``, so that the 35 ``clk`` chains are of about equal length.
The partitions' ``scan_in`` pins stay wired to the top's ports as in the
RTL. The partition's four chains hold 902, 902, 902 and 903 flip-flops in
revision 1 (release-1.4.1 run).

Size
----

The first synthesis at full size (``BINS`` = 8) replaced the plan's estimates.
Both levels came in below them, because the lanes multiply a 16-bit sample by
16-bit twiddle parts and the twiddle engine is sequential. Nothing was added
to reach the estimates, so the planned size of the block is now the measured
one, about 209,000 cells with its 136 macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Registers
     - Cell area
   * - ``depth_partition``
     - 36,000 cells
     - 23,320 cells
     - 3,559
     - 3,182 um2 and 4,845.5 um2 of macros
   * - ``kilim_dpu`` (own logic)
     - 32,000 cells
     - 22,182 cells
     - 6,290
     - 3,197 um2
   * - block
     - 320,000 cells
     - 208,742 cells
     - 34,762
     -

Both figures are from synthesis at the slow corner with LVT cells, before scan
flops and layout buffers. The tables of the twiddle engine (3,072 bits) and
the four row copies of the stream are the bulk of the top's registers.

At 1.5 GHz, LVT cells alone grew the partition by 2%, past the frozen
outline's 62% utilization. Synthesis therefore reads the slow corner's SLVT
cells beside LVT, with a leakage price on the SLVT twins. The partition then
comes to 23,864 cells, 3,609 of them registers, and 8,094 um2 with its
macros, and
the top's own logic to 22,325 cells, 6,406 of them registers (synthesis in
the release-1.4.1 run). The block thus holds 213,237 cells and 35,278
registers. The partition's 50 registers beyond the table's figure are the
32 memory enable registers, the 32-bit ``ram_word`` less the 15-bit
``base_high`` that it replaced, and the copy of the strap ``side``. The top's 116 are the
twiddle engine's staged operands and step count, its start flag, its 3a
register and its registered digit selects, and the register port's flag
that the apply acknowledge has fallen (``ack_fallen``).

Floorplan
---------

The partition is sized from its synthesis area at the specification's 62%
starting utilization, counted as sign-off counts it (cells, taps and macros
over the core). Its height is set by the bin memories: two upright
``fakeregfile_128x64`` (33.6 um each) one above the other, with a 5.4 um
channel between them and a row margin, give a core 72.6 um tall. The width
followed from the area at RTL freeze: 8,220 um2 at 62% needed a core of
182.6 um, and the outline is 183.7 x 73.7 um. The outline is fixed since
then, and the floorplan stage fails if a netlist's utilization in it is more
than half a point from 62%. The release-1.4.1 netlist gives 62.5%
(release-1.4.1 run). The macros keep the positions that the frozen
outline's column widths give, whatever registers are added, because the
supply vias at their pin edges are cleared for those positions. The widths
drawn from the current register areas are only reported. The memories' gates
size no logic column, since they sit at the memories' clock pins.

Inside the partition the entry registers and the background memory sit at
the west end. The four lanes follow from west to east as vertical slices. A
lane's logic column lies between two columns of bin memories, whose pin
edges face it: the memories west of the column are mirrored (pins east), and
those east of it are not (pins west). Each pair of neighbouring lanes shares
one column of two back-to-back memories. The ``dl_*`` and ``ub_*`` pins are on
the west edge and their ``fw_*`` and ``bin_*`` partners on the east edge at
exactly the same heights, all on M4 on every second track, so a connection
between the two columns of the top is a straight wire. The side pins use
one layer only because a row mirrored north to south can put the pins of
only one layer on the top's tracks: after a flip the M4 and M6 track grids
of ASAP7 are 8 nm out of step, and the router takes M6 on tracks only. ``clk``, ``rst``, ``side`` and the scan
ports are on the north edge on M5.

The top level has four rows of two partitions with 10 um channels. Rows 1
and 3 are mirrored north to south so that two rows share a channel for clock
and scan. The outline is fixed by the integration at 1.6:1 with the short
edges west and east. Four rows and three channels set the height at 331.8 um
(with 2.4 um margins), so the die is 530.9 um wide. The two columns of
partitions and the channel take 377.7 um and the east collector strip 7.3 um,
which leaves a west strip of 143.7 um for the top's own logic: input
registers, framing, twiddle engine and tables, row entry registers, register
block and synchronizers. The plan's 20 um strip assumed partitions of
240 um. The top's cells fill only about 7% of the west strip, and the placer
gathers them near the west partitions' entry pins.

Clock structure
---------------

Each partition builds its own tree from its north-edge clock pin, with the
clock gates of the lanes as branch points. Each memory's clocks come through
clock gates of their own, enabled by the memory's read, write or access
enable. The gate is clocked one stage earlier than a register, so that the
memory's clock pin stays at the registers' mean arrival and the gate's delay
falls in the enable path, which the clock-gating checks time. The early clock
takes close to 100 ps from the enables' paths, which is why they start at
registers (see `Clocks and clock gating`_) and are judged behind the tree,
not at placement. The top feeds the eight partition clock pins from the
north edge by one trunk a column on M7: a buffer in the middle channel
drives a buffer in each of the two channels that hold the pins, and each of
these drives the two partitions facing it. The top's register tree hangs the
trunks from its root and is balanced against the partitions' insertion
delay as their timing views give it. The partition's slow view session also
writes the mean clock latency of its registers (203.2 ps at SS in the
release-1.4.1 run, on the parasitics that sign-off extracts), which the top's
clock reports use. The top builds the tree of ``reg_clk``'s 215 registers
apart from ``clk``'s, under a skew bound of its own of 10 ps. Each level's
clock root buffer, like the first buffer of each input, sits at its pin.

Power
-----

The partition grid has M1 and M2 rails, two sets of M5 straps and M6
straps over the whole partition, with its supply pins on M6. Both M5 sets
run at a 5.4 um pitch, 2.7 um apart: 0.216 um wide straps carry the
memories' current from their M4 supply bars, and 0.12 um straps between
them halve the length of M1 and M2 rail that a logic cell draws through.
M6 stays at a 5.4 um pitch, because a 2.7 um pitch left about 600 router
violations over the memories. The vias from the wide straps to the 0.096 um
bars have one row of cuts and an M4 pad three widths high, inside the bar: the
grid generator's own pad covered the whole crossing, four widths high, which
the deck forbids for a horizontal M4 shape. No M4 to M5 supply via lies within
0.15 um of a memory's side edge, where a narrow strap crossing the bars' ends
put a pad 37 nm from the wire on the memory's edge pin (the deck asks for
40 nm).

The top adds M7 straps down to the partitions' M6 pins and an M8 and M9
mesh. Sign-off feeds the top's grid from a bump array on M9 at a 20 um
pitch with 10 um pads, alternating VDD and VSS, with each bump given as
points on the M9 straps under its pad. In release 1.0 the block drew about
1.46 W on 0.176 mm2 (8.3 W/mm2). Sign-off's drop check then took each
partition as one sink of its whole current at its centre, and read 17.4%
there with a 40 um array and 10.3% (VDD) and 13.3% (VSS) with the 20 um
array; since the partition's abstract cuts its M6 supply straps into 5.4 um
pieces, the check spreads each partition's current along them, as the
project's own check ``make top-ir`` does over the 476 M6 to M7 vias a rail.
The 3% limit is shared as 0.8% for the partition and 2.2% for the top.

Sign-off adds a fixed power for each macro to the Liberty figure, and the
drop limit assumes it. The figure scales with the clock, from 2.5 mW a
128x64 macro and 1.2 mW the 256x32 one at 1.35 GHz to 2.78 mW and 1.34 mW
at 1.5 GHz. The partition's 17 macros thus draw 45.8 mW, about 3.4 W/mm2 of
the partition's 13,537 um2 on their own (41.2 mW and 3.0 W/mm2 before). No
design change reduces this share.

Release 1.1 gates the memories' clocks, and at 1.35 GHz the block draws
551 mW on the sustained workload (3.1 W/mm2), 66 mW a partition (4.9 W/mm2
of the partition). The figures rest on the memories' typical-only models,
which charge every clock edge whether or not the memory is enabled, so they
are estimates, and most of the saving would not carry over to a compiled
memory.

Abstract and routing at the partition edges
-------------------------------------------

The partition's abstract holds its own shapes, unmerged, within 2 um of its
edges, and is solid further in. The top blocks M1 to M3 over each
partition, M4 inside a 1 um band along its edges, and M5 and M6 but for the
band along the edge with the M5 pins, so that every side pin is reached
along its own M4 track from outside the partition. Each signal pin of the
abstract also holds the partition's own wire that overlaps it on its layer,
which the abstract writer lists as an obstruction: seen as a foreign shape,
that wire put the pin's inner end inside an end-of-line keep-out wherever the
top's wire reached the pin.

Revision 2
----------

The saturation flag is the only functional change of revision 2. A flagged
sample is forced to zero in each lane's sample register, and the background
update register holds its value over it. The change is made as an ECO on the
routed partition: an AND gate at each of the 64 sample-register inputs, an
AO22 gate at each of the 32 update-register inputs, and one flip-flop,
``u_entry.burst_sat``, which synthesis had removed from revision 1 because
nothing read it. The flip-flop sits on an existing clock leaf and in scan
chain 0, so scan patterns of revision 2 must come from its own netlist. With
buffers the ECO adds 149 cells and moves none, against the limit of 250.
