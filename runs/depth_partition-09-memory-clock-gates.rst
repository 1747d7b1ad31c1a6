depth_partition-09: memory clocks gated by their enables
========================================================

Release 1.0's partition draws 179.8 mW on the sustained workload in its
sign-off run (release run of ``31fe7b3``), 163.3 mW of it in the 17 macros.
The macros' Liberty charges 1.345 pJ for each edge at ``rclk`` and at
``wclk``, enabled or not, and a lane reads a bin memory in one cycle of
sixteen and writes it in one of sixteen. Each memory wrapper now gates its
memory's clocks with the project's clock gate: the read clock by the read
enable, the write clock by the write enable, and the background memory's
clock by its access enable, with ``scan_en`` as the test enable. That adds
33 gates (16 x 2 + 1) to the partition's 12.

All figures below come from the working tree at ``f000589`` unless a line
names another run; the release-1.0 figures come from the build folder of
that release run.

Layout attempts
---------------

1. The first layout from the new netlist failed in detailed routing: 1,439
   violations left, nearly all on M4 and V4 at the memories' pin edges
   (x = 37.84 um and the like), with VDD and VSS wires as the other party.
   The floorplan stage had sized the core from the netlist's area, and the
   33 gates made it 0.17 um wider (182.74 um), which moved every macro off
   the positions on which the supply vias at the memories' edges had been
   cleared in depth_partition-08.
2. With the core held at the frozen width (182.574 um), routing failed the
   same way (at least 1,735 violations in the eight largest kinds, on M4 at
   x = 166.65 um and other memory edges): the stage removed
   264 supply vias beside the memories' edges, not release 1.0's 176,
   because the gates counted into the lanes' register area, which sizes the
   logic columns between the memory pairs, and shifted the macros by 0.05
   to 0.16 um.
3. The memories' gates now size no logic column (they sit at the macros'
   clock pins), and the outline stays the frozen one; the stage fails if the
   netlist's utilization in it is more than a point from 62%. The macro
   positions equal release 1.0's exactly (same DEF placement lines), 176
   vias are removed, and the partition routes with 0 violations.

Clock tree
----------

The tree builder counts a gate and the leaf buffer behind it into the gated
branch, so it clocks each memory gate earlier than a register: each memory
clock pin comes from its gate through one BUFx12f leaf buffer, and the gate
hangs from a leaf of its own. At the slow corner on placement parasitics,
behind the tree (``report_memory_clocks`` in the clock stage):

- release 1.0: the memories' clock pins lie -10.2 to +3.2 ps from the
  registers' mean (197.8 ps);
- now: -4.9 to +5.9 ps from the registers' mean (207.0 ps), all 33 pins
  behind their gates.

A first draft of the clock stage moved each gate one tree level up by hand;
it was dropped before it ran on a full tree, since the builder already
keeps the memories at the registers' mean. The partition's mean register
latency in its slow view rose from 185.6 to 195.9 ps.

Memory path groups at the slow corner
-------------------------------------

``make partition-path-groups`` (and, for release 1.0, the same target with
``PATH_GROUPS_DIR`` on that run's build folder). Worst setup slack at SS and
hold at FF in ps; at placement the clocks are ideal, behind the tree they
are propagated, both on placement parasitics. The loop is a bin memory's
read data through the operand select and the 32-bit complex add; the
background stage is the background memory's read data; the enables end at
the gates (new) and at the macros' enable pins (both).

.. list-table::
   :header-rows: 1

   * - Group
     - placement, 1.0
     - placement, 1.1
     - tree, 1.0
     - tree, 1.1
   * - loop
     - +371.6 / +194.3
     - +370.3 / +194.4
     - +355.0 / +169.3
     - +346.8 / +170.9
   * - background stage
     - +40.2 / +203.2
     - +43.8 / +212.5
     - +33.8 / +183.9
     - +23.5 / +206.4
   * - background memory's inputs
     - +106.1 / -5.1
     - +98.0 / -8.1
     - +22.4 / +15.9
     - +19.8 / +10.1
   * - enables at the macros
     - +151.8 / +0.1
     - +166.1 / +6.5
     - +53.3 / +20.8
     - +98.0 / +10.9
   * - enables at the gates
     - -
     - +169.1 / +64.1
     - -
     - +48.9 / +87.3

The loop keeps its budget. The background stage lost 10.3 ps behind the
tree: its memory's clock pin moved from -10.2 to +1.1 ps against the mean
(the memory launches later), and its clock path shares less with the
capture register's (about 10 ps less pessimism removed). It keeps 23.5 ps before repair,
and the routed partition's worst setup path is elsewhere. Hold at the
background memory's inputs is repaired to the flow's margin either way (the
negative figures at placement are before hold repair). The gate enables
have 48.9 ps of setup behind the tree, with the clock-gating check's setup
in.

Result
------

The routed partition: setup +23.4 ps at SS, hold +12.7 ps at FF (flow
figures). Its sign-off run (``make partition-signoff`` at ``f000589``)
passed 29 checks and failed only ``record``, since ``runs/signoff.csv``
held release 1.0's 179.8 mW:

.. code-block:: text

   PASS  power        3 of 3 items passed, 566 s
   PASS  ir           2 of 2 items passed, 607 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 66.109, recorded as 179.8 (within 3.6)

Power 66.1 mW (macros 50.0, of which 41.2 are the specification's fixed
per-macro figures; combinational 8.2, sequential 5.4, clock tree 2.5,
leakage 2.3), static drop 0.55%, setup +30.7 ps and hold +12.5 ps at
sign-off. The release-1.1 run gives the figures of every level
(``release-1.1.rst``).

The revision-2 ECO on this partition (``make eco-partition``) added 126
cells and moved none (release 1.0: 149), with setup +9.1 ps and hold
+12.7 ps in the flow, and its equivalence to the patched RTL was proved
(``make eco-equiv``, EQUIVALENT).
