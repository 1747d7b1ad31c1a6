kilim_dpu-08: static drop through the partition's abstract, and the clock across the levels
===========================================================================================

The top was rebuilt from the floorplan at commit ``3fbfae2`` on the layout
of depth_partition-08, with two changes: the partition's abstract gives its
M6 supply straps as pieces, and the route stage balances the partitions'
clock against the top's registers on the extracted routes.

Static drop
-----------

The sign-off command's ir check read 10.30% (VDD) and 13.31% (VSS) at the
partitions' centres in kilim_dpu-07. The drop solver that it runs,
OpenROAD's, ties an instance's supply terminal to the centre of each
rectangle of the instance's supply pins. The abstract gave each supply pin
as 14 full-length M6 straps, so the whole current of a partition entered
the top's grid at the straps' midpoints, and from there through the M7
strap nearest the centre. The current file of the revision-2 top's run
(the same layout) shows it: of the 476 M6 to M7 vias of ``u_partition0``'s
VDD, the largest currents are all in the column at x = 235.368 um.

.. code-block:: text

   u_partition0,VDD,M1,236.9790,40.0410,0.627854        (voltage file: one terminal, 72 mV down)
   M6,235.368,69.741,M7,235.368,69.741,0.01481           (largest via currents, all in one column)
   M6,235.368,26.541,M7,235.368,26.541,0.01197

An earlier trial with 5.4 um pieces had left the figure at 10.303%. That
trial had not reached the database that the check reads. This time the
abstract was cut with ``scripts/split_supply_pins.py`` and named in a
scratch copy of the top's configuration, and the check's own database was
built from it. An ``--only ir`` run on the kilim_dpu-07 layout gave:

.. list-table::
   :header-rows: 1

   * - Abstract
     - VDD drop
     - VSS drop
     - Largest via current under u_partition0
   * - full-length straps (kilim_dpu-07)
     - 10.30%
     - 13.31%
     - 14.8 mA, one M7 column
   * - 5.4 um pieces
     - 1.22%
     - 1.04%
     - 2.8 mA, spread over all 34 M7 columns

.. code-block:: text

   u_partition0,VDD,M1,237.8260,40.0410,0.694542        (voltage file with the pieces)
   PASS  ir           2 of 2 items passed, 915 s

The pieces are the same metal as the straps, so the check now judges the
real distribution, and the pending rows of both tops are off. The cuts lie
0.9 um into each 5.4 um period of the partition, where no M7 strap of the
top crosses in either column (the straps lie 2.46 to 4.76 um in). The top's
grid stage checks this after pdngen. A scratch run with the cuts 3.0 um
into each period failed there as it should:

.. code-block:: text

   Error: pdn.tcl, 105 pdn: 136 of 544 M7 straps over the partitions cross a cut in their supply pins

and the real build passes it (``flow: 544 M7 straps over the partitions,
none on one of 33 cuts in their supply pins``). ``make top-ir`` stays as a
cross-check.

Clock across the levels
-----------------------

After the tree the partitions' registers lay 5 to 7 ps after the top's
mean, and 22 ps after it once routed and extracted (own bound on the skew
across the levels: 30 ps, kilim_dpu-07: 43.5 ps). The route stage now
balances them right after the first extraction, against the partitions'
mean register latency from their own slow view (185.6 ps).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change after the first extraction
     - Partitions' registers against the top's mean (final stage)
     - Top's register latency (mean)
   * - none (kilim_dpu-07)
     - none
     - +21.0 to +23.1 ps
     - 340.9 ps
   * - 1
     - trunk buffers moved above the leaf buffer (32.4 ps)
     - -8.8 to -9.7 ps
     - 378.0 ps
   * - 2
     - as 1, then trunk and channel buffers sized by timing on the extracted routes
     - +4.4 to +4.8 ps
     - 374.5 ps

Sizing keeps every net, so the extracted parasitics stay valid and each
pair of sizes is timed exactly. The stage tried four trunk and six channel
sizes and took BUFx10 for both (predicted +5.4 ps, slew at the partitions'
clock pins 28.4 ps against the stage's own bound of 40 ps). Moving the
trunks to the root net made the root buffer drive the long trunk wires too,
which put 34 ps on the top's insertion delay.

The own checks on the result (``make flat-timing targets``):

.. code-block:: text

   targets: pass clock skew, clk              insertion depth_partition 367.5 to 391.1 (mean 379.1), kilim_dpu 363.8 to 392.2 (mean 374.5) ps, skew 28.4 ps across the levels, at most 30
   flat: func SS setup 15.7 ps, hold 35.9 ps
   flat: func FF setup 243.6 ps, hold 13.0 ps
   flat: scan_shift SS setup 5217.3 ps, hold 35.9 ps
   flat: scan_shift FF setup 5560.6 ps, hold 13.0 ps

The top's own stages:

.. code-block:: text

   flow: clock balance partitions' registers +22.1 ps against the top's mean, target +5.0 ps
   flow: clock balance moved the trunk buffers from clknet_leaf_0_clk to clknet_0_clk
   flow: clock sizing chose trunks BUFx10 and channels BUFx10 (from BUFx16f_ASAP7_75t_L and BUFx12f_ASAP7_75t_L): partitions' registers +5.4 ps
   flow: final worst setup slack 82.5 ps, total 0.0 ps
   flow: final worst hold slack at FF 13.6 ps
   flow: final gate passed (routes, supplies, constraints, slack)

The row on the skew across the levels is off the pending list.

Revision-2 top
--------------

The frozen check refuses a start that is the final layout itself, and the
revision-2 top's DEF is the revision-1 top's. It now starts from the
revision-1 top's final netlist with every cell (``build/kilim_dpu/final.v``),
keeping ports, logic, netlist and clock tree. A frozen-only trial passed
(``PASS  frozen       4 of 4 items passed``), and the ECO goal at the top
reads ``cells_added``. ``make eco-top-same`` still compares the two DEFs for
placement, wires and pins.

Full sign-off
-------------

``signoff run signoff/kilim_dpu.toml -j 8`` on this layout, at commit
``42dc576`` (about 85 minutes, beside other runs):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2048 s
   PASS  clocks       16 of 16 items passed, 2778 s
   PASS  drc          3 of 3 items passed, 3186 s
   PASS  ir           2 of 2 items passed, 3979 s
   PASS  routing      6 of 6 items passed, 5019 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for kilim_dpu: run once with --record, and commit it
   figures: ... die_area_um2=1.7618e+05 ... power_mw=1461.7 period_ns=0.7407 setup_slack_ns=0.089442 hold_slack_ns=0.0131
   SIGNOFF FAIL kilim_dpu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The ir check on this layout reads 1.22% (VDD) and 1.04% (VSS), as in the
trial. Every check but ``record`` passes, and that one waits for the
release run, which records (see ``runs/release-1.0.rst``).
