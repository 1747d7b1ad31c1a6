Revision-2 ECO
==============

Revision 2 changes one thing in the partition: a sample whose saturation flag
is set updates neither bins nor background. Each lane clears its sample
register (``copy_x``) for such a sample, and the background unit loads the
average it started from into its update register instead of the stepped one.
The RTL change is ``eco/rev2.patch``, which is applied to a copy of ``rtl/``
and never to ``rtl/`` itself.

The change is made on the routed revision-1 partition. Macros, clock tree,
pins and every revision-1 cell stay where they are, and the top level keeps
its own netlist and layout.

How the patch is found
----------------------

The patched RTL is synthesized with the project's synthesis script. Its
netlist is compared with the revision-1 netlist by simulating both on 4,096
random patterns from the ports, registers and macro outputs, which carry the
same names in both. Every register or macro input whose pattern differs is a
changed input, and a register that only the new netlist has is an added one.

Synthesis of the patched RTL is not local. Structurally, 2,049 register
inputs differ from revision 1 and copying their cones would take about
14,000 cells. By pattern only the 96 expected inputs differ, but copying
their fan-in cones from the new netlist down to nets that revision 1 already
has still takes 353 cells (322 for the background adder, which synthesis
rebuilt around the new choice). So an input is first patched where it enters
its register if the added register decides between the old value and an
existing net:

.. list-table::
   :header-rows: 1

   * - Registers
     - Inputs
     - New value
     - Patch at the register input
   * - ``g_lane[*].u_lane.copy_x``
     - 64
     - old value, or 0 when ``burst_sat`` is set
     - ``AND2x2`` with ``burst_sat``'s QN
   * - ``u_background.update``
     - 32
     - old value, or the existing ``average`` net when ``burst_sat`` is set
     - ``AO22x2`` with both polarities of ``burst_sat``

Any other changed input would take its cone from the new netlist. The tool
``eco/netlist_patch.py`` writes the patch as one command a line, and
``eco/partition_eco.tcl`` applies it to the database with odb calls.

Note that ``u_entry.burst_sat`` is not in the revision-1 netlist, because
synthesis removed it as unread. The ECO adds it as a scan flip-flop on the
clock leaf of ``u_entry.burst_pixel[0]`` and inserts it into that flop's
scan chain just ahead of it. Because SDFH has only QN, the bits behind it in
chain 0 are inverted once more, so scan patterns must be generated from the
revision-2 netlist.

Running it
----------

The rules are in ``eco/rules.mk``, which the Makefile includes.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-rtl``
     - ``build/eco/rtl/``, a patched copy of ``rtl/``
   * - ``eco-synth``
     - ``build/eco/depth_partition/1_synth.v`` and its synthesis stages
   * - ``eco-partition``
     - ``build/eco/depth_partition/final.odb``, ``.def``, ``.v``, ``.spef``,
       ``.gds`` and ``views/``
   * - ``eco-equiv``
     - proof of ``final.v`` against the patched RTL
   * - ``eco-top``
     - the top's GDS merged with the new partition GDS, the top timed with
       the new views, and the revision-1 top's final netlist that the
       revision-2 top's frozen check starts from
   * - ``eco-top-views``
     - the revision-2 top's abstract and timing views, written with the new
       partition views
   * - ``eco-signoff``
     - both sign-off runs, the partition first

The ``eco-top`` target needs the top's routed files (``final.odb``,
``final.def``, ``final.spef`` and ``1_synth.v`` in ``build/kilim_dpu``).

The ECO reads ``build/depth_partition/final.odb`` and
``build/depth_partition/1_synth.v`` without trying to remake them, and it
runs again by itself when their content changes. Its sessions use four
threads. The tools behind these steps are listed in ``tools/README.rst``.

The ECO session works in this order: remove the fill, apply the patch, sweep
gates that drive nothing, place the new cells (a select beside the register
it feeds, others between the pins they join), legalize with the revision-1
cells locked, and buffer the new high-fanout nets. It then destroys the wires
of every net that gained or lost a pin and routes incrementally. If the
extracted setup slack is under 10 ps, setup is repaired on the changed paths
only, with every revision-1 cell marked as not to be touched, and the changed
nets are routed again. Finally the rows are filled and the layout is
extracted and timed.

Figures
-------

Setup is at the slow corner and hold at both corners. The flow figures come
from the ECO session's own extraction, the sign-off figures from the
partition runs of the release-1.1 run (``runs/release-1.1.rst``), whose
revision-2 run passed every check but the fault check of a scan-chain
tracer, since mended. Release 1.0's ECO, on release 1.0's partition, added
149 cells (``runs/release-1.0.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1
     - Revision 2
   * - Cells added, removed, resized, moved
     -
     - 126, 0, 0, 0 (96 patch gates and one flip-flop; 10 from the design
       repair and 18 from the timing repair by their own counts; one more
       from buffering the new nets)
   * - Nets rerouted
     -
     - 230 by the ECO
   * - Setup WNS, flow and sign-off
     - +23.4 ps, +30.7 ps
     - +9.1 ps, +12.2 ps
   * - Hold WNS at SS and FF, sign-off
     - +24.1 ps, +12.5 ps
     - +24.7 ps, +12.5 ps
   * - Router DRC, sign-off DRC
     - 0, 0
     - 0, 0
   * - Frozen items (placement, clock tree, pins, outline, ports)
     -
     - 0 changes in each (sign-off ``frozen``)
   * - Equivalence with the patched RTL
     -
     - proved (``make eco-equiv`` at ``f000589``, on the same layout)

The selects add one gate to the subtractor and adder paths. Setup at the
slow corner was -6.5 ps after the first route, and the repair of those paths
added 18 cells (release 1.0: -3.2 ps and 40 cells).
