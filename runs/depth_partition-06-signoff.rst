depth_partition-06: first full sign-off of the routed partition
===============================================================

Run depth_partition-06 is the flow of run -05 with ``repair_design`` before
each timing repair on the routes. It found 17 slew misses on the global routes
(36 cells resized, 2 buffers added) and none on the extracted routes. The
routed partition then went through the whole sign-off run, which took about 8
minutes with the command's default core count. ``make partition-signoff`` now
pins it to eight.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 1.1746 % (at most 0.8), 8.22 mV at g_lane[1].u_lane.g_memory[2].u_bin_ram.u_macro (70.212, 17.52)
         fail drop/VSS: 1.1226 % (at most 0.8), 7.86 mV at g_lane[1].u_lane.g_memory[2].u_bin_ram.u_macro (70.212, 17.136)
   ERROR record       runs/signoff.csv has no row for depth_partition
   SIGNOFF FAIL depth_partition (not signed off): 27 passed; failed: ir, record

The drop is worst at the memories, which draw 163 of the 179.8 mW of the
workload. The standard cells see at most 5.2 mV (0.74%). Each memory takes its
current from its 45 M4 bars a net through the one or two 0.12 um M5 straps
that the core grid's 5.4 um pitch puts over its 8.36 um width. Both misses and
the missing record row stand in ``signoff/pending``.

The grid belongs to the power grid stage, so three trials of it were run in a
scratch copy of the project, each through the whole flow:

.. list-table::
   :header-rows: 1

   * - Grid change
     - Router violations
     - Drop VDD / VSS
   * - M5 straps at 1.08 um pitch in the memories' grid, joined to M6
     - 420
     - not measured
   * - the same at 2.7 um pitch
     - 528 (504 on M4 around the memory pins)
     - not measured
   * - core M5 straps 0.216 um wide in place of 0.12 um
     - 0
     - 0.82% / 0.59%

With the wider straps the memories pass, and the worst point of VDD moves to
a clock leaf buffer in the entry logic (``clkbuf_leaf_12_clk`` at 40.2, 32.1
um, 5.76 mV), so the logic rows need a little more as well. That trial met
timing (setup +16.7 ps, hold +13.4 ps at FF in the flow's final report).

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (final report)
     - Sign-off
   * - Setup slack, SS
     - +24.3 ps
     - +29.2 ps
   * - Hold slack, FF
     - +13.3 ps
     - +13.2 ps
   * - Hold slack, SS
     - +32.7 ps
     - +30.7 ps
   * - Clock latency at SS / skew
     - 168 to 218 ps with derates
     - 181.1 ps mean / 22.8 ps
   * - Port register skew, worst corner
     - -
     - 10.6 ps (at most 37.0)
   * - Router violations
     - 0
     - 0
   * - Core, utilization
     - 182.6 x 72.6 um
     - 67.7%
   * - Wire length
     - -
     - 279,823 um on M2 to M6

The GDS merge now writes no timestamps, so that the same DEF gives the same
file. The DEF did not change, and drc, lvs and routing passed again on the new
GDS.

Antenna rules do not exist for ASAP7, so the antenna check did not apply, and
``check_antennas`` counted no violation after global or detailed routing. The
DRC deck runs on 36 of the 152 windows of the die in each draw. Three more
draws (``--only drc --seed 2``, ``3`` and ``4``) passed too, and in each some
16,000 markers in 12 rules that stock blocks also break were not judged. Their
overlap was not counted, so a few windows may still be unchecked. Paths through the memories
are timed on their typical view only.
