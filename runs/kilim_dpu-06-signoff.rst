kilim_dpu-06: the top rebuilt with the sign-off fixes, and its full sign-off
============================================================================

The top was built again from synthesis with the fixes of kilim_dpu-05: the
two-arm reset bypass (RTL), the crossing entries, a buffer on every port,
and the hold repair of the reset pins in scan_shift. The partition was
signed off again first, because its passing run predated the RTL change
(``SIGNOFF PASS depth_partition: 29 passed``).

.. code-block:: text

   flow: final 0 router violations
   flow: final worst setup slack 69.6 ps, total 0.0 ps
   flow: final worst hold slack at FF 13.6 ps
   flow: final gate passed (routes, supplies, constraints, slack)

The full run (``signoff run signoff/kilim_dpu.toml -j 8``, 100 minutes):

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 445 s
   PASS  electrical   13 of 13 items passed, 1494 s
   PASS  slack        36 of 36 items passed, 1496 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  ir           0 of 2 items passed, 2502 s
         fail drop/VDD: 17.39 % (at most 2.2), 122 mV at u_partition3 (236.979, 291.903)
         fail drop/VSS: 18.794 % (at most 2.2), 132 mV at u_partition3 (236.979, 292.287)
   FAIL  routing      5 of 7 items passed, 5713 s
         fail rules/Lef58EolKeepOut/M4: 14722 ... _06291_ and inst:u_partition4 at 522.226 75.408 um ...
         fail rules/Lef58EolKeepOut/M5: 136 ... _10771_ and inst:u_partition0 at 147.696 76.900 um ...
   FAIL  drc          3 of 5 items passed, 6028 s
         fail rule/M4.S.2: 100 of 'Min. horizontal spacing between M4 : 40nm' ...
         fail rule/M4.W.3: 4214 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=1461.2 period_ns=0.7407 setup_slack_ns=0.078461 hold_slack_ns=0.01334 ...
   SIGNOFF FAIL kilim_dpu (not signed off): 26 passed; failed: routing, ir, drc, record

Static drop
-----------

The block draws 1.46 W on 0.176 mm2 (8.3 W/mm2). With bumps on a 40 um
array the worst point was at the partitions (17.4%). The same layout was
judged by the ``ir`` check alone with other feed points written by hand in
a scratch copy of the project:

.. list-table::
   :header-rows: 1

   * - Bumps
     - Feed points VDD / VSS
     - Drop VDD / VSS
   * - 40 um array, 16 um pads (this run)
     - 240 / 240
     - 17.39% / 18.79%
   * - 20 um array, 16 um pads
     - 956 / 955
     - 0.49% / 0.51%
   * - 20 um array, 10 um pads
     - 613 / 587
     - 0.54% / 0.57%

The grid stage now writes the 20 um array with 10 um pads, as hybrid bonds
to the sensor die can give; the specification and the integration notes
state it. The layout does not change with it (the final DEF is the same
file, checked by its digest), so this run's other results stand for it.
The ``ir`` check on the feed points that the stage itself writes is listed
below.

.. code-block:: text

   flow: bumps 459, feed points VDD 626, VSS 598
   PASS  ir           2 of 2 items passed, 1211 s
         pass drop/VDD: 0.54371 % (at most 2.2), 3.81 mV at clkbuf_leaf_70_clk (140.994, 197.37)
         pass drop/VSS: 0.56786 % (at most 2.2), 3.98 mV at clkbuf_leaf_97_clk (138.672, 215.46)

This was ``signoff run signoff/kilim_dpu.toml --only ir``, not a sign-off
run; the next full run judges it again.

Routing and DRC
---------------

Both misses are at the partitions' edges and inside them, and neither is
mended in this layout; they stand in ``signoff/pending``.
