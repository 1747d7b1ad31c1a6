kilim_dpu-03: clock tree, global and detailed routing of the top level
======================================================================

The top level was placed again from the partition's routed views (outline
183.654 x 73.71 um) and carried through the clock tree and global routing
with timing met. Detailed routing did not converge, so the final database
and GDS exist but are not clean, and the full sign-off was not run.

Clock tree
----------

Each column of partitions is fed by its own trunk: one BUFx16f in the middle
channel drives an M7 net up and down the column to a BUFx12f in each of the
two channels that hold the clock pins, and that buffer drives the two
partitions facing it. The first version with one buffer on all four pins left
170 ps of slew at the pins, and the two-level trunk brought the worst clock
slew at a register to 31 ps. The register tree hangs the trunks from its root
and is balanced against the partitions' insertion delay from their views.

.. list-table::
   :header-rows: 1

   * - Figure (SS, estimated wires)
     - After the tree
     - At global route
   * - Top registers of clk, latency min / mean / max
     - 413.9 / 417.7 / 430.5 ps
     - 364.2 / 374.6 / 382.8 ps
   * - Partition clock pins
     - 238.5 to 240.5 ps
     - 195.9 to 196.9 ps
   * - Partition registers against the top's mean
     - -11.7 to -13.7 ps
     - -12.1 to -13.2 ps
   * - reg_clk, latency min / max
     - 154.7 / 159.9 ps
     - 139.1 / 148.6 ps

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS
     - TNS
     - Hold at SS
     - Hold at FF
   * - 7_place
     - +123.6 ps
     - 0
     - not measured
     - not measured
   * - 8_cts
     - +116.9 ps
     - 0
     - +37.6 ps
     - +15.0 ps
   * - 9_global_route
     - +84.2 ps
     - 0
     - +33.0 ps
     - +10.2 ps

Setup is reported with scan_en held low, as in the functional mode. Hold is
repaired with scan_en released, so that the shift paths are covered.

Routing
-------

Global routing ended with an overflow of one track on one gcell edge, at the
west edge of the partitions (tightest area 101%). Detailed routing left
about 17,000 violations and did not improve over its iterations:

.. code-block:: text

   3363  M6  Short          west partition column, at its west-edge pins
   1458  M6  Short          middle channel
   1060  M6  Rect Only      west partition column
    847  M5  Short          west partition column
    547  M6  RightWayOnGridOnly

Two causes were found. The partition's abstract obstructs M1 to M6 over its
whole outline, pins included, so any wire or via that reaches an edge pin
overlaps the obstruction. The M6 edge pins also lie on the partition's own M6
grid, while the floorplan aligns the rows to M4 alone. A mirrored row can
never bring both layers into step, and every layer takes wires on tracks
only. An M6 track pattern was added for each row's pins, but the router
still reached the pins from M7 and left the same count.

Not done
--------

The extracted timing, the repair on extracted wires and the full sign-off
were not run, because extraction refuses the faulty route. The picture
``build/kilim_dpu/kilim_dpu_routed.png`` shows the faulty route.
