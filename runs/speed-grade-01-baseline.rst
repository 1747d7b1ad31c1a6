speed-grade-01: release 1.3 timed at 1.5 GHz
============================================

Release 1.4 locks ``clk`` at 0.6666 ns in ``func`` (1.5 GHz), with the
partition's own port budgets at 45% and 55% of the new period (300.0 and
366.6 ps). This record times the release-1.3 layouts, unchanged, under the
new constraints. It is the baseline that every RTL change of the speed
grade is measured against. The layouts are those of the release-1.3 run of
``9c9e932``, and the constraints, designs and bench are those of commit
``c146991``.

What was run
------------

- Sign-off's slack check alone (``signoff run ... --only slack``) on the
  routed partition and top.
- Every endpoint's setup slack at SS and hold slack at FF, in sign-off's
  timer, on each level's hand-off netlist and SPEF from the release run,
  under the project's ``func`` constraints (``scripts/endpoint_slacks.tcl``,
  as ``make handoff-sdc-endpoints`` runs it). ``scripts/endpoint_groups.py``
  sorts the endpoints into groups by name and counts the failing ones.
- The partition's memory path groups at placement and behind the tree
  (``flow/depth_partition/path_groups.tcl`` on the release's ``7_place``
  and ``8_cts`` databases).
- The flat timing across both levels (``make flat-timing`` on the release's
  layout netlists).
- The bench's sustained workload at the new period, which gives throughput,
  latency and the activity for power (``signoff run ... --only
  bench,power``), since the bench takes its ``period_ns`` from the design
  description, now 0.6666 ns.

Sign-off's slack check
----------------------

.. code-block:: text

   depth_partition  FAIL  slack  35 of 36 items passed
     fail setup/func/SS: -0.046738 ns (at least 0), g_lane[0].u_lane.copy_twiddle[25]$_DFF_P_/QN
          to g_lane[0].u_lane.product_high[1][13]$_DFF_P_/D; 587 of 8485 endpoints miss, by 10.61 ns in all
   kilim_dpu        FAIL  slack  34 of 36 items passed
     fail setup/func/SS: -0.003287 ns (at least 0), u_partition4/bin_valid to u_bin_collector.bin_data[724]$_SDFF_PP0_/D;
          5 of 16038 endpoints miss, by 0.01298 ns in all
     fail min_period/func/SS: -0.051535 ns (at least 0), u_partition0/clk; 8 of 8 endpoints miss

Hold is unchanged: +12.8 ps in the partition and +13.5 ps at the top.

Path groups on the routed layouts
---------------------------------

Setup slack at SS and hold slack at FF in ps, with the failing endpoints of
each group. A group is named by its endpoints, so the background stage
appears as the lanes' sample copies (``copy_x``) and the update register,
and the accumulate loop as the sums.

.. list-table:: Partition, revision 1 and revision 2
   :header-rows: 1

   * - Group
     - Setup, rev. 1
     - Failing
     - Setup, rev. 2
     - Failing
     - Hold, rev. 1
   * - multiply (``product_high``, ``product_low``)
     - -46.7
     - 334
     - -46.7
     - 334
     - +13.4
   * - accumulate loop (``sum``)
     - -42.4
     - 64
     - -42.5
     - 65
     - +14.7
   * - background update (``update``, ``base_high``)
     - -39.2
     - 24
     - -62.4
     - 26
     - +14.7
   * - bin output (``u_output``)
     - -36.4
     - 97
     - -36.6
     - 98
     - +14.6
   * - round and operand select
     - -26.6
     - 37
     - -27.3
     - 37
     - +13.8
   * - background stage into the lanes (``copy_x``)
     - -25.9
     - 19
     - -51.3
     - 32
     - +14.6
   * - background memory inputs
     - -16.7
     - 12
     - -18.8
     - 12
     - +21.3
   * - entry and output clock gate enables
     - +5.2
     - 0
     - +2.7
     - 0
     - +49.7
   * - memory clock gate enables
     - +40.8
     - 0
     - +38.7
     - 0
     - +86.9
   * - bin memory inputs
     - +73.4
     - 0
     - +73.7
     - 0
     - +20.2

Every other group of the partition holds at least +22.8 ps in both
revisions. At the top two
groups fail: the bin collector at -3.3 ps (one endpoint, from
``u_partition4/bin_valid``, whose arc comes from the partition's view) and
the twiddle engine at -3.2 ps (four endpoints, all into the digit product
register ``mul_partial``). The row entry holds +22.5 ps and the core
control +21.1 ps.

Revision 2's flagged-sample gating lands on the background update and the
lanes' sample copies, and costs them 23 and 25 ps. Those are the groups
that its ECO must keep at +25 ps at placement.

Placement and the tree
----------------------

The memory path groups of ``path_groups.tcl``, at SS and FF, in ps. The
loop group there runs through the bin memories' read data, which is the
read word's path, not the accumulate loop.

.. list-table::
   :header-rows: 1

   * - Group
     - Placed, setup
     - Placed, hold
     - Behind the tree, setup
     - Behind the tree, hold
   * - memory read (``loop``)
     - +298.5
     - +194.4
     - +279.4
     - +168.0
   * - background stage
     - -29.2
     - +212.9
     - -48.0
     - +193.9
   * - enables at the macros
     - +105.5
     - +5.7
     - +2.5
     - +17.9
   * - background memory inputs
     - +38.1
     - -8.2
     - -20.0
     - +15.9
   * - enables at the memory clock gates
     - +109.3
     - +63.2
     - +15.8
     - +87.8

The tree takes 94 ps from the memory clock gates' enables and 103 ps from
the enables at the macros, because it clocks each gate and its macro one
stage earlier than the registers. Those groups are therefore judged behind
the tree.

Flat timing, bench and power
----------------------------

.. code-block:: text

   flat: func SS setup -50.7 ps, hold 35.8 ps        FAIL
   flat: func FF setup 155.0 ps, hold 12.7 ps        pass
   flat: scan_shift SS setup 5228.1 ps, hold 35.8 ps pass
   flat: scan_shift FF setup 5569.3 ps, hold 12.7 ps pass

The workload at 0.6666 ns keeps 4 samples a cycle and a latency of 11
cycles, and every bench run passes (13 in the partition's configuration,
14 in the top's). The partition's power on it is 72.8 mW (65.8 mW at
0.7407 ns), against the goal of 80 mW. The top's run gave 25.8 mW for the
top's own cells, because it counts a partition only by its own sign-off
run, which was not made at the new period here. With eight partitions at
72.8 mW the block comes to about 608 mW against 680 mW. Both figures rest
on the memories' typical-only models and are estimates.

The same RTL synthesized again
------------------------------

The synthesis of release 1.3's RTL at the new period, with the slow
corner's LVT cells alone, grew the partition from 8,034 to 8,195 um2 of
cells, which puts the frozen outline at 63.3% against 62% (the floorplan
stops there). With SLVT beside LVT at the stock leakage price, a third of
the cells came out SLVT, over the 28% limit. With a leakage price of 0.15
on the SLVT twins the netlist holds 8,057 um2 (62.2% in the outline) and
15.5% SLVT cells, and synthesis now runs so. On that netlist, with the
release's macro positions, placement ends at +6.5 ps and the tree at
+14.2 ps setup and +10.0 ps hold. Its groups at placement and behind the
tree are the reference for the RTL changes:

.. list-table::
   :header-rows: 1

   * - Group
     - Placed, setup
     - Behind the tree, setup
   * - memory read (``loop``)
     - +294.6
     - +279.1
   * - background stage
     - +6.5
     - +21.0
   * - enables at the macros
     - +75.0
     - +42.5
   * - background memory inputs
     - +18.1
     - +13.1
   * - enables at the memory clock gates
     - +79.3
     - +53.4

The background stage and the background memory's inputs stay under the
+25 ps at placement that the grade asks of every group, and the memory
inputs under the +15 ps behind the tree, so the retiming goes ahead as
planned. Not run here: the revision-2 ECO on these layouts, the top's
groups at placement, and sign-off's slack check on the revision-2
partition (its endpoints above come from sign-off's timer on its hand-off
netlist).
