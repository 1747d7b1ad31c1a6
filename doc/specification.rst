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
     - registered copy of ``dl_*``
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
domain (bypassed by ``test_mode``). The top pipelines the core reset to the
partitions' ``rst`` by two registers. All other flip-flops reset synchronously,
and only where the function needs it: data registers that a valid bit
qualifies have no reset.

Scan
----

Full scan. The RTL declares the scan ports with outputs tied low; the flow
swaps flip-flops for scan flip-flops after the floorplan and stitches the
chains by placement, each chain in one clock domain. ``scan_en`` gets a buffer
tree.
