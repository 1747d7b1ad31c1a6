Kilim-DPU specification
=======================

Kilim-DPU is the streaming depth processor of a stacked swept-source OCT
sensor. One block serves a 64x32-pixel tile: it takes four 12-bit samples per
cycle at 1.35 GHz, removes each pixel's running background, multiplies by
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
     - wrappers of ``fakeregfile_128x64`` and ``fakeram7_256x32``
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
     - input register (east partition: the forward hop)
   * - 4
     - background
     - background memory read, addressed from the entry register
   * - 5
     - background and lane
     - subtract, local copies of sample and twiddles in each lane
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
both columns give L = 11.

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

Accumulate loop
---------------

A burst revisits each bin every cycle, sooner than a macro's read-to-write
distance. Each lane therefore closes its loop in one cycle: the operand for
the first frame of a burst is zero, the registered read data of the bin's
macro, or a sum of the same pixel still in flight; later frames take the
loop's own output. The 32-bit complex add follows the select. The sums in
flight cover the previous burst of the pixel until its write-back is visible
in the macro. A dropped burst never becomes a sum in flight.

Clocks and clock gating
-----------------------

``clk`` (0.7407 ns) and ``reg_clk`` (10 ns) are asynchronous. In the
``scan_shift`` mode both run at 10 ns. Each lane gates its clock for each group
of pipeline stages with its own ``clock_gate``, enabled by the valid bits of
that group, so that a lane's stages are clocked only while a burst passes
through them.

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
RTL.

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
than a point from 62%; with the memories' 33 clock gates of release 1.1 it
stays at 62.0%. The memories' gates size no logic column, since they sit at
the memories' clock pins.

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
enable; the gate is clocked one stage earlier than a register, so that the
memory's clock pin stays at the registers' mean arrival and the gate's delay
falls in the enable path, which the clock-gating checks time. The top feeds the eight partition clock pins from the
north edge by one trunk a column on M7: a buffer in the middle channel
drives a buffer in each of the two channels that hold the pins, and each of
these drives the two partitions facing it. The top's register tree hangs the
trunks from its root and is balanced against the partitions' insertion
delay as their timing views give it. The partition's slow view session also
writes the mean clock latency of its registers (189.1 ps with 25 ps of slew
at the pin, on the parasitics that sign-off extracts), which the top's clock
reports use. Each level's clock root buffer, like the first buffer of each
input, sits at its pin.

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

Release 1.1 gates the memories' clocks, and the block draws 551 mW on the
sustained workload (3.1 W/mm2), 66 mW a partition (4.9 W/mm2 of the
partition's 13,537 um2). Of the partition's figure, 41.2 mW is the fixed
power that the drop limit assumes for each macro (2.5 mW a 128x64 macro,
1.2 mW the 256x32 one), which sign-off adds to the Liberty figure; it is
about 3.0 W/mm2 of the partition on its own, and no design change reduces
it. The figures rest on the memories'
typical-only models, which charge every clock edge whether or not the
memory is enabled, so they are estimates, and most of the saving would not
carry over to a compiled memory.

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
