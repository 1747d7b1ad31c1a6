speed-grade-02: retiming and the partition at 1.5 GHz
=====================================================

This record follows the RTL changes of the 1.5 GHz grade and the partition
layouts that judged them, against the baseline of run record speed-grade-01.
Each layout below is a full flow run of the partition from its synthesis,
with the frozen outline and macro positions. The groups come from
``flow/depth_partition/path_groups.tcl`` (the memory groups, at placement
and behind the tree) and from ``flow/depth_partition/stage_endpoints.tcl``
with ``scripts/endpoint_groups.py`` (every endpoint of a stage, sorted into
groups by name). Setup is at SS, hold at FF, in ps.

Reference: the release-1.3 RTL synthesized again
------------------------------------------------

Synthesized at 0.6666 ns with SLVT beside LVT (run record speed-grade-01),
the unchanged RTL places at +6.5 ps and leaves the background stage at
+6.5 ps at placement and the background memory's inputs at +13.1 ps behind
the tree. These are the figures that the three RTL changes were measured
against, each in a build of its own.

.. list-table::
   :header-rows: 1

   * - Change, and the path that it fixes
     - Group
     - Before, placed / tree
     - After, placed / tree
   * - bin memories' enables registered beside their gates (the lane's copy
       and sum registers into ``u_read_gate`` and ``u_write_gate``)
     - bin memory gates only
     - +178.2 / +112.7
     - +432.5 / +304.1
   * -
     - bin memory enables at the macros only
     - +182.2 / +154.0
     - +433.8 / +321.8
   * - background memory read from the ports, word registered (the memory's
       read data through the average select into ``copy_x`` and ``update``)
     - background stage
     - +6.5 / +21.0
     - +33.0 / +24.2
   * -
     - background memory inputs
     - +18.1 / +13.1
     - +58.2 / +14.1
   * - twiddle engine operands staged, digit multiples selected by
       registered one-hot selects (``mul_b`` into ``mul_partial``, top)
     - top, digit product at placement
     - +55.7
     - +82.8

On the release-1.3 top routed at 0.6666 ns the engine's digit product was
-3.2 ps. The engine's fill grew from 662 to 754 cycles and readiness after
a load from 1,354 to 1,538 cycles, against 1,024 and 2,048 (``make bench``,
twiddle fill check).

Layout attempts
---------------

1. All three changes, flow as in release 1.3: utilization 62.4% in the
   frozen outline, placed +18.7 ps (the lanes' multiply), behind the tree
   +11.4 ps, final +5.8 ps and hold +12.1 ps. The memory groups held
   +15.6 ps or more behind the tree, but the multiply stayed under the
   +25 ps that every group must keep at placement.
2. Placement repairs to a margin of 25 ps, and the partition's tree is
   built under a skew bound of 12 ps (release 1.3 used the top's 30 ps).
   Placed +36.9 ps. The tree's branches, each a clock gate or the port with
   its buffer depth, now lie 251.6 to 253.3 ps apart in their means
   (release 1.3's layout: 220.4 to 235.7 ps, with one lane's pipeline gate a
   buffer level deeper than the others). Final +2.4 ps in the flow, +6.0 ps
   in sign-off's slack check. The revision-2 ECO on this layout added 107
   cells and failed at -5.0 ps: its select cost the update register 26 ps
   (+21.0 to -5.0), and its added flip-flop's wire on ``fw_sat``'s net cost
   that output 71 ps (+71.0 to -0.5).
3. The repairs keep 30 ps more setup slack on the ECO's landing registers
   (the update register and the lanes' sample copies), by a clock
   uncertainty at their clock pins that is taken off before any report.
   The tree then failed on the column strap ``side``, an input port with
   the 300 ps input budget, into the entry's clock gate enable (-17.7 ps
   behind the tree, -24.1 ps at global route), and the route stage stopped.
4. ``side`` is registered inside the partition (the top ties it, so the
   copy equals it from the first edge of reset on), and the ECO buffers an
   added register's data at the old net's driver. Utilization 62.5%, placed
   +37.3 ps, behind the tree +11.9 ps, final +8.1 ps, hold +5.6 ps. The ECO
   added 108 cells and ends at +9.1 ps, the update register at +30.0 ps
   (+63.6 ps in revision 1). The background memory's inputs were +12.5 ps
   behind the tree, under their 15 ps.
5. The clock stage repairs setup to 15 ps, the margin that the memory
   inputs and gate enables must keep behind the tree. Background memory
   inputs +19.9 ps and gate enables +58.0 ps behind the tree, hold at FF
   +10.0 ps there. Final +4.9 ps and hold +11.1 ps, in a copy of the
   build. The main build was then made again from synthesis with these
   settings.

Groups of attempt 4
-------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Placed
     - Behind the tree
     - Final, revision 1
     - Final, revision 2
   * - multiply
     - +37.3
     - +24.0
     - +17.0
     - +17.0
   * - accumulate loop
     - +37.8
     - +28.3
     - +17.0
     - +17.0
   * - round and operand select
     - +40.7
     - +31.9
     - +29.4
     - +29.4
   * - bin output
     - +49.1
     - +22.3
     - +23.2
     - +23.3
   * - background memory inputs
     - +60.0
     - +12.5
     - +8.1
     - +9.1
   * - background update
     - +70.1
     - +64.8
     - +63.6
     - +30.0
   * - background stage into the lanes
     - +98.3
     - +75.5
     - +73.4
     - +65.8
   * - memory clock gate enables
     - +95.7
     - +30.7
     - +46.9
     - +43.3
   * - output ports
     - +52.4
     - +35.2
     - +31.5
     - +30.6

Every group holds +25 ps at placement. Behind the tree the memory clock gate
enables and the memory inputs are judged against 15 ps, which attempt 5's
clock stage meets. The final figures are the flow's own timer on the
extracted routes. Not judged here: sign-off's timing of attempts 4 and 5,
and the top (run record speed-grade-03).
