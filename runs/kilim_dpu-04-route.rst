kilim_dpu-04: clean detailed route of the top level
===================================================

Run kilim_dpu-03 left 16,916 router violations at the partitions' side
pins. Three causes were read from its violation report and the partition
abstract:

- The abstract blocked M1 to M6 over the whole partition, pins included.
- The M6 side pins of the mirrored rows lay off the top's M6 tracks, and the
  router takes M6 on tracks only.
- The top's pins were centred on the die edge, so half of each pin lay
  outside the die.

Four runs followed, each from the top's floorplan, on the partition of
depth_partition-07 (side pins on M4 only):

.. list-table::
   :header-rows: 1

   * - Abstract and top obstructions
     - Router violations
     - Where
   * - merged shapes; top blocks M1 to M6 inside a 1 um band
     - 16
     - vias dropped from M5 onto a side pin, whose M4 pad met the abstract
   * - the same; M5 and M6 blocked up to the side edges
     - 60
     - M4 spacing between a side pin and the merged shape beside it
   * - the same; M1 to M3 blocked over the whole partition
     - 200
     - the same
   * - unmerged shapes within 2 um of the edges
     - 0
     -

The merged abstract (the writer's default grows shapes until they join)
covered the first 0.18 um of M4 along each side edge, so a pin had a wide
shape beside it, whose spacing rule is larger than that between two wires.
Written without merging, and with exact shapes near the edges (the
writer's settings are in ``tools/abstract.tcl``), the abstract keeps the
partition's own wires near its edges and is solid further in. The top keeps
M1 to M3 blocked over the partition, M4 blocked inside a 1 um band, and M5
and M6 blocked but for the band along the edge with the M5 pins, so every
side pin is reached along its own M4 track.

The final stage's gate failed once on this layout before it passed: the
reset inputs have no input delay by design, and setup was taken with the
scan enable free (-212 ps on the enable's tree). The gate now takes the
level's asynchronous inputs from its settings and holds the enable low for
setup, as the func mode does.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS
     - Hold at SS
     - Hold at FF
   * - 7_place
     - +109.6 ps
     - -
     - -
   * - 8_cts
     - +79.0 ps
     - +34.5 ps
     - +15.0 ps
   * - 9_global_route
     - +80.3 ps
     - +33.2 ps
     - +11.0 ps
   * - 9_route, extracted
     - +74.1 ps
     - +33.3 ps
     - +10.9 ps
   * - final, extracted
     - +73.8 ps
     - +37.7 ps
     - +13.4 ps

At the final stage the top's clk registers arrive between 337.6 and
351.6 ps, and the partitions' registers, taken as their clock pin plus the
insertion delay of their views, 2.9 to 4.9 ps before the top's mean. The
top's full sign-off is recorded in kilim_dpu-05.
