eco-01: revision 2 on the routed partition
==========================================

Run eco-01 applied the saturation-flag change of revision 2 to the routed
partition of run depth_partition-06, as an ECO with the revision-1 cells,
macros, clock tree and pins kept in place.

The patched RTL was synthesized with the project's script and compared with
the revision-1 netlist. Synthesis does not keep its structure across such a
change: 2,049 register inputs differ structurally, and even by simulation on
random patterns, where only the 96 expected inputs differ, their fan-in cones
down to nets that revision 1 has would have taken 353 cells. The patch was
therefore placed at the register inputs, where the added ``burst_sat``
register selects between the old value and either zero (``copy_x``, 64
``AND2x2``) or the existing ``average`` net (``update``, 32 ``AO22x2``).
``burst_sat`` itself had been removed from revision 1 as unread and was
added as a scan flip-flop on the clock leaf of ``u_entry.burst_pixel[0]``,
ahead of it in chain 0.

The first layout missed setup badly:

.. code-block:: text

   flow: final worst setup slack -109.3 ps, total -1815.1 ps
        1   30.2  203.8  103.7  913.6 ^ eco2_select_60/Y (AND2x2_ASAP7_75t_L)
              231.2   40.9  954.5 ^ g_lane[3].u_lane.copy_x[6]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)

The selects had been placed between the pins they join, so the select of a
lane 3 register drove the long wire from the background unit. Each select is
now placed beside the register it feeds, in SLVT, which gave +1.0 ps.

A timing repair over the whole design then resized 3,220 cells and moved 354,
because the placement estimate of the routed wires is far from their
extraction. The repair now runs only after the first route, on the extracted
wires, for setup alone, with every revision-1 cell marked as not to be
touched. It added 33 buffers on the changed paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - depth_partition-06
     - eco-01, first route
     - eco-01, final
   * - Cells added, removed, resized, moved
     -
     - 107, 0, 0, 0
     - 140, 0, 0, 0
   * - Setup, flow
     - +24.3 ps
     - +1.8 ps
     - +9.7 ps
   * - Setup / hold SS / hold FF, sign-off
     - +29.2 / +30.7 / +13.2 ps
     - not run
     - +13.6 / +31.0 / +13.2 ps
   * - Router violations, sign-off DRC
     - 0, 0
     - 0
     - 0, 0

The netlist written from the final database was proved equal to the patched
RTL by the equivalence checker (exit 0). The same job on the revision-1
netlist fails (exit 1, with 96 points resting on a register without partner), and the revision-2 bench fails its
``test=sat`` run on the revision-1 RTL and passes on the patched one.

The whole sign-off run of revision 2 passed 28 checks, gate-level simulation
of the ECO netlist among them. Its first run named the power workload by the
revision-1 run name, so power and IR were run again alone. IR drop stays at
1.17% on VDD and 1.12% on VSS against 0.8%, as in revision 1, because the
grid is unchanged. The record check has no row for revision 2 yet. The top
level was not merged with the new GDS in this run, because its routed layout
did not exist yet. As a first look, the top's clock-tree database was timed
with both sets of partition views and estimated wires:

.. list-table::
   :header-rows: 1

   * - Top at the clock tree, estimated wires
     - Revision-1 views
     - Revision-2 views
   * - Setup (SS)
     - +96.2 ps
     - +98.3 ps
   * - Hold (SS, FF)
     - +14.0 ps, -11.6 ps
     - +14.0 ps, -11.6 ps

The hold miss at FF belongs to the top's unfinished back end and is the same
with either view. On the top's routed database (9_route, no extraction) both
sets of views give the same figures: setup +50.6 ps, hold +31.5 ps at SS and
+9.9 ps at FF.
