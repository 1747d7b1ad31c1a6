eco-02: revision 2 on the partition of depth_partition-07
=========================================================

The revision-2 ECO of eco-01 was run again, unchanged, on the routed
partition of depth_partition-07 (new power grid, side pins on M4). The
patch is the same: 96 register inputs (64 ``AND2x2`` selects for
``copy_x``, 32 ``AO22x2`` for ``update``) and the added scan flip-flop
``u_entry.burst_sat`` ahead of chain 0.

.. code-block:: text

   flow: eco design repair added 11 cells
   flow: eco_first worst setup slack -3.2 ps, total -5.2 ps
   flow: eco timing repair added 40 cells
   flow: eco cells added 149, removed 0, resized 0, moved 0, nets rerouted 256
   flow: final worst setup slack 9.3 ps, total 0.0 ps
   flow: final worst hold slack at FF 13.0 ps
   equiv: depth_partition PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-01
     - eco-02
   * - Cells added / moved
     - 140 / 0
     - 149 / 0
   * - Setup at SS (flow)
     - +13.6 ps
     - +9.3 ps
   * - Hold at FF (flow)
     - +13.2 ps
     - +13.0 ps
   * - Router violations
     - 0
     - 0

The revision-2 top (``make eco-top``) is the revision-1 top of kilim_dpu-06
with the new partition GDS and views; timed with those views it gives
setup +69.6 ps and hold +13.6 ps at FF in the flow.

The revision-2 partition's full run passed every check but two: the
pending rows of the static drop, which the new grid has mended (stale
rows, now taken off), and the record, which has no row yet.

.. code-block:: text

   FAIL  ir           2 of 4 items passed, 566 s
         fail pending/drop/VDD: nothing fails under the pending row depth_partition_rev2:ir:drop/VDD: remove the row
   figures: ... power_mw=179.86 period_ns=0.7407 setup_slack_ns=0.012858 hold_slack_ns=0.012528 ...
   SIGNOFF FAIL depth_partition_rev2 (not signed off): 29 passed; failed: ir; open: record

The revision-2 top has not been through sign-off.
