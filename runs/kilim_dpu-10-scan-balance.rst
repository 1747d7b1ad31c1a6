kilim_dpu-10: balanced scan chains at the top
=============================================

The top's three ``clk`` chains held 2,025 to 2,026 flip-flops each, against
the partition chains' 889 or 890, so every pattern shifted for 2,026
cycles. The top was stitched again from the global placement of release
1.1's layout at commit ``047ab64``, with the 36 scan ports and their pins
unchanged: each partition chain now has a segment of top flip-flops behind
it, from the partition's ``scan_out[k]`` to the top's ``scan_out[4p+k]``, and
chains 32 to 34 keep the rest. The partitions and their views are release
1.1's (their DEFs are the same files, byte for byte).

Stitching
---------

The stitching reads the partition chains' lengths from the partition's own
stitching log, and sizes each segment so that partition chain and segment
together match the three core chains. The west column's segments take the
easternmost flip-flops of the west strip's band beside their row. The east
column's take the row's collector registers and then more of the strip's
easternmost flip-flops, since the collector holds 1,034 flip-flops against
the 1,556 that those segments need. From the stitching log:

.. code-block:: text

   scan: partition chains hold 889 890 890 890 flops, segments 98 97 97 97, balanced length 987
   scan: 1034 core flops in the east collector, 5042 in the west strip
   scan: chain 0 holds 987 flops, 889 in u_partition0 chain 0 and 98 in its segment ending at u_row_entry.dl_twiddle\[485\]$_DFF_P_, scan wire 458 um
   scan: chain 16 holds 987 flops, 889 in u_partition4 chain 0 and 98 in its segment ending at u_row_entry.dl_twiddle\[493\]$_DFF_P_, scan wire 1268 um
   scan: chain 32 holds 988 flops and ends at u_twiddle_engine.mul_partial\[25\]$_DFF_P_, scan wire 2670 um
   scan: segments hold 3112 top flops, scan wire 25346 um; chains 32 to 34 8594 um
   scan: 1 chain ends moved off a synchronizer's first stage
   scan: longest clk chain holds 988 flops

The scan wire is the Manhattan length from each chain's start, through its
flip-flops, to its output port. ``scripts/scan_wire.tcl`` measured it the
same way on both stitched databases: 31,866 um in release 1.1 and 41,574 um
now, 9,708 um more. The east column's segments cross the die twice and
account for most of it (987 to 1,268 um each, against 287 to 639 um for the
west column's).

Clock balance
-------------

The first layout from the new stitching missed the project's bound on clock
skew across the levels:

.. code-block:: text

   flow: clock balance partitions' registers +19.1 ps against the top's mean, target +5.0 ps
   flow: clock balance moving the trunks above clkbuf_leaf_0_clk (32.1 ps) would give -13.0 ps
   flow: clock balance left the tree as it is
   targets: FAIL clock skew, clk   insertion depth_partition 353.9 to 379.8 (mean 365.6), kilim_dpu 341.7 to 354.8 (mean 349.6) ps, skew 38.1 ps across the levels, at most 30

The trunk move was refused because its overshoot (-13.0 ps) lay further from
the target than the offset it would correct. The buffer sizing that follows
can only delay the partitions, by up to about 20 ps in its sweep, so an
overshoot within that reach is now taken. The second layout moved the trunks
and read 29.8 ps across the levels, the flat timing placing the partitions'
registers 2.5 ps later than the flow's views do. With the target at +2.5 ps
the sizing chose BUFx10 trunks and channels:

.. code-block:: text

   flow: clock sizing chose trunks BUFx10 and channels BUFx10 (from BUFx16f_ASAP7_75t_L and BUFx12f_ASAP7_75t_L): partitions' registers +3.7 ps
   targets: pass clock skew, clk   insertion depth_partition 375.8 to 402.1 (mean 387.6), kilim_dpu 377.7 to 390.8 (mean 385.5) ps, skew 26.3 ps across the levels, at most 30

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (release run of ``90a02c5``)
     - this run (``047ab64``)
   * - longest ``clk`` chain, revision 1
     - 2,026
     - 988
   * - longest ``clk`` chain, revision 2
     - 2,026
     - 988
   * - shift cycles per pattern, both revisions
     - 2,026
     - 988
   * - chain lengths, revision 1
     - 0 to 31: 889 or 890; 32 to 34: 2,025, 2,025, 2,026; 35: 214
     - 0 to 31: 987; 32 to 34: 988; 35: 214
   * - chain lengths, revision 2
     - as revision 1, with 0, 4 and so on to 28 at 890
     - as revision 1, with 0, 4 and so on to 28 at 988
   * - scan wire along the chains (Manhattan, stitched database)
     - 31,866 um
     - 41,574 um
   * - top setup at SS, func and scan_shift (sign-off ``slack``)
     - +88.4 ps, +5,258.4 ps
     - +52.0 ps, +5,239.3 ps
   * - top hold at FF, both modes (sign-off ``slack``)
     - +13.6 ps
     - +13.4 ps
   * - top setup, func at SS (flow, final stage)
     - +78.8 ps
     - +44.2 ps
   * - top hold at SS and FF (flow, final stage)
     - +38.5 ps, +13.8 ps
     - +36.6 ps, +13.5 ps
   * - flat timing, func: setup at SS, hold at FF
     - +23.4 ps, +12.7 ps
     - +23.4 ps, +12.7 ps
   * - flat timing, scan_shift: hold at SS and FF
     - +35.8 ps, +12.7 ps
     - +35.8 ps, +12.7 ps
   * - clock skew across the levels (``clk``)
     - 27.6 ps
     - 26.3 ps

The shift cycles per pattern are the longest chain, since each pattern's
load overlaps the last one's unload. The scan-shift simulation runs 32
cycles more than that to flush (1,020 now, 2,058 before). The longest chain
and the chain lengths are read from the scan chain listings
(``make scan-listings``), which the shift of both revisions passed. The setup
figure of 44.2 ps comes from a twiddle-engine path inside the top
(``u_twiddle_engine.mul_acc[1]``), which the new placement of the repair
buffers made slower. The release run's sign-off gives the figures that the
README carries.

Sign-off
--------

A whole sign-off run of this layout passed every check that it reached
before it was stopped to free the machine: lock, size, structure, design,
bench, equiv, coverage, rtl, placement, gatesim, mutants, lvs, grid, macros,
crossings (no chain ends on a synchronizer's first stage), electrical,
parasitics, slack, corners, power, drc (368 of 1,836 windows), constrained,
clocks, exceptions, sdc and ir. Its routing check had not ended. An
``--only electrical,constrained,levels,goals,slack`` run of its own then
passed electrical, constrained, levels and slack (setup +52.0 ps at SS, hold
+13.4 ps at FF); goals could not run there, since it needs the figures of
checks that the run left out, and the whole run's ``power`` had passed. The
revision-2 top, laid out as revision 1 with the revision-2 partition views,
was timed with ``--only slack`` and gave the same slack. ``make
boundary-cuts`` found no top cut too close to a partition cut on V1 to V6.
The release run judges the rest.

Hand-off constraints
--------------------

``make handoff-sdc-check`` timed each hand-off SDC of this layout alone
against those sign-off figures, with the partitions' figures from the
release-1.1 run, whose partition DEFs are these, and passed all 16 cases:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mode
     - Corner
     - Setup, hand-off and sign-off (ps)
     - Hold, hand-off and sign-off (ps)
   * - depth_partition
     - func
     - SS
     - 30.462, 30.746
     - 24.116, 24.147
   * - depth_partition
     - func
     - FF
     - 164.152, 164.135
     - 12.538, 12.542
   * - depth_partition
     - scan_shift
     - SS
     - 4233.519, 4233.715
     - 24.116, 24.147
   * - depth_partition
     - scan_shift
     - FF
     - 4330.837, 4330.819
     - 12.538, 12.542
   * - depth_partition_rev2
     - func
     - SS
     - 12.197, 12.232
     - 24.665, 24.692
   * - depth_partition_rev2
     - func
     - FF
     - 163.707, 163.694
     - 12.538, 12.542
   * - depth_partition_rev2
     - scan_shift
     - SS
     - 4232.948, 4233.132
     - 24.665, 24.692
   * - depth_partition_rev2
     - scan_shift
     - FF
     - 4330.392, 4330.379
     - 12.538, 12.542
   * - kilim_dpu and kilim_dpu_rev2
     - func
     - SS
     - 51.444, 51.978
     - 36.206, 36.204
   * - kilim_dpu and kilim_dpu_rev2
     - func
     - FF
     - 269.678, 269.708
     - 13.426, 13.425
   * - kilim_dpu and kilim_dpu_rev2
     - scan_shift
     - SS
     - 5239.114, 5239.294
     - 36.206, 36.204
   * - kilim_dpu and kilim_dpu_rev2
     - scan_shift
     - FF
     - 5570.902, 5570.806
     - 13.426, 13.425

No endpoint was unconstrained in any case. At the top in ``func`` the check
also lists the two reset synchronizers' first stages, which only the bound
from ``rst_n`` and ``reg_rst_n`` times, and counts them as constrained, as
sign-off does. ``make handoff-sdc-check-edit`` moved the output budget of
``fw_twiddle[53]`` by 50 ps in a copy of the partition's func SS file, and
the check failed on it:

.. code-block:: text

   sdc: set_output_delay -max of fw_twiddle[53] moved by +50.0 ps in build/checks/handoff_sdc/edited.func.ss.sdc
   handoff-sdc: depth_partition func SS setup 16.834 ps (sign-off 30.746, -13.912), hold 24.116 ps (sign-off 24.147, -0.031), 0 unconstrained (0 more listed: 0 timed by a path delay, 0 constant): FAIL
   handoff-sdc-check-edit: PASS (the check failed on the edited budget)

What was not checked
--------------------

- The check compares worst slacks only, so an edited budget that sets no
  worst path passes: ``bin_valid`` moved by 50 ps did.
- TT is not checked. Timed in the place-and-route tool, the partition's
  func TT setup lies 1.5 ps from sign-off's, because that timer gives one
  cell (an AO332x1 driving ``addr_in[4]``) 2.6 ps more delay than OpenSTA.
  Read into OpenROAD, sign-off's own timer, the hand-off files give
  sign-off's TT figures exactly.
