depth_partition-07: power grid for the static drop, side pins on M4
====================================================================

Run depth_partition-06 missed the partition's share of the drop (1.17% on
VDD and 1.12% on VSS against 0.8%) at a bin memory, and a trial with
0.216 um M5 straps moved the worst point to a clock leaf buffer in the entry
logic at 0.82%. Three grids were tried in scratch copies of the project,
each through the whole flow and the sign-off ``ir`` check alone:

.. list-table::
   :header-rows: 1

   * - Grid change
     - Router violations
     - Drop VDD / VSS
   * - M5 0.216 um, M6 at 2.7 um pitch
     - 600
     - not measured
   * - M5 0.312 um, M6 at 2.7 um pitch
     - 591
     - not measured
   * - M5 0.216 um, and a second set of 0.12 um M5 straps 2.7 um from the first
     - 0
     - 0.43% / 0.38%

A denser M6 crowds the memories' pin area, as the denser M5 of run -06's
trials did. The second M5 set halves the length of M1 and M2 rail between a
logic cell and a strap, and leaves M6 alone, so it became the grid.

The same run moved every side pin to M4, on every second track (560 pins
each side on 735 tracks). The top mirrors rows 1 and 3 north to south, and
after a flip the M4 and M6 grids are 8 nm out of step, so a mirrored
partition could never put both layers on the top's tracks. The abstract is
now written with the partition's own shapes, unmerged, within 2 um of the
edges (see kilim_dpu-04).

Results of the routed partition, from ``make partition-final`` and the full
sign-off run (``signoff run signoff/depth_partition.toml -j 6``):

.. code-block:: text

   flow: final worst setup slack 15.7 ps, total 0.0 ps
   flow: final worst hold slack at FF 13.0 ps
   flow: final gate passed (routes, supplies, constraints, slack)
   PASS  ir           2 of 2 items passed, 490 s
   ERROR faults       0 of 1 items passed, 1 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL depth_partition (not signed off): 27 passed; failed: faults; open: record

.. list-table::
   :header-rows: 1

   * - Figure
     - depth_partition-06
     - depth_partition-07
   * - Drop VDD / VSS (sign-off)
     - 1.17% / 1.12%
     - 0.43% / 0.38%
   * - Setup at SS (sign-off)
     - +29.2 ps
     - +26.9 ps
   * - Hold at FF (sign-off)
     - +13.2 ps
     - +12.5 ps
   * - Router violations
     - 0
     - 0

The ``faults`` check failed because the project copy that it works in left
out the placed DEFs (the project has grown past 3 GB, and larger built files
are then copied only on demand). The fault now names the files that it
needs. The partition was then built again from its floorplan (the layout
came out the same: setup +15.7 ps and hold +13.0 ps in the flow) and the
full run repeated with ``--record``, which wrote the partition's rows in
``runs/signoff.csv``:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 521 s
   PASS  faults       1 of 1 items passed, 4 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=179.8 period_ns=0.7407 setup_slack_ns=0.02685 hold_slack_ns=0.012528 ...
   SIGNOFF PASS depth_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

The mutants check passed with six survivors noted (reset values of two
valid flags, a drop flag in the forwarding match, a clock-gate enable and a
memory read enable), which the bench does not yet kill.
