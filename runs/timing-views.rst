Timing views checked port by port
=================================

Chip integration times the die with the block's Liberty views. Up to release
1.2 each level's views were written from the ``func`` constraints on the
flow's own parasitics, one view a corner, and no check compared them with
anything. The hand-off SPEF came from another extraction, the one that
sign-off runs, which gives about 6% less capacitance. This record follows the
views from that state to release 1.3's, with the model check (``make
model-check``) run after each change.

The model check times each hand-off view alone, in a one-cell netlist whose
ports carry the level's names, under the hand-off SDC of its mode and
corner, and the level's hand-off netlist and SPEF under the same file, in
two sessions of the place-and-route tool's timer. It compares every input's
and output's worst setup and hold slack and every port-to-port path, and
fails a port that differs by more than 2 ps or that only one session times.
Both levels have 1,131 and 1,260 data ports; neither has a port-to-port
path. The partition's one view a corner is checked in both modes.

Release 1.2's views
-------------------

Read as they were handed off (the release-1.2 run's ``build/handoff``, the
top's single view a corner standing for both modes), every one of the 24
cases failed:

.. list-table::
   :header-rows: 1

   * - Case
     - Misses, of 2,260 or 2,514 slacks
     - Largest difference (view less netlist)
   * - partition, func, SS / TT / FF
     - 954 / 667 / 505
     - -18.9 / -14.3 / -11.1 ps, ``ub_data[143]`` setup
   * - partition, scan_shift
     - the same as func
     - the same as func
   * - top, func, SS / TT / FF
     - 1,610 / 2,005 / 2,038
     - +322.1 / +249.2 / +207.9 ps, ``rst_n`` setup
   * - top, scan_shift, SS / TT / FF
     - 1,613 / 2,007 / 2,041
     - +586.2 / +419.3 / +325.0 ps, ``reg_rst_n`` setup

Revision 2 gave the same picture (partition up to -19.2 ps). Three causes
were found by reading the paths of the worst ports in both sessions.

1. The parasitics. The flow's extraction loads every net more, so most
   ports read 2 to 5 ps apart, the partition's outputs up to 5.5 ps
   (``bin_data[106]`` setup).
2. The resets. In ``func`` the constraints bound ``rst_n`` and
   ``reg_rst_n`` by a max delay that ignores clock latency. The view's setup
   arc counts from the clock pin and so holds the synchronizer's clock
   latency, which the bound then leaves out: 322 ps of optimism at SS. In
   ``scan_shift`` ``test_mode`` reroutes the resets around their
   synchronizers, so a ``func`` view cannot time them at all.
3. Long input wires. A view gives each input pin its whole net as one
   capacitance, and the port's driver then sees more load than the
   extracted RC net gives it. Where the first buffer lay far inside, the
   view's driver delay came out several ps long, so setup read pessimistic
   and hold optimistic:

   .. code-block:: text

      view     14.670   40.274   20.243  457.574 v scan_in[10] (in)
      netlist  14.670   46.468   14.825  452.155 v scan_in[10] (in)
                        56.236   11.455  463.611 v input46/A (BUFx2_ASAP7_75t_L)

Changes
-------

Each change was judged with the check before the next was made.

.. list-table::
   :header-rows: 1

   * - Step
     - Partition, worst case
     - Top, worst case
   * - views from the hand-off SPEF and the sequential copies, release-1.2
       layout
     - 18 misses at SS, -5.5 ps at ``ub_data[195]`` setup
     - ``rst_n`` +322.8, ``reg_rst_n`` +105.9 ps (func view), and
       ``scan_in[10]`` -4.2 ps
   * - the top's views one a mode, the reset arcs from an ideal-clock view
     - as above
     - ``scan_in[10]`` -4.2 ps setup, +2.9 ps hold only
   * - each input's buffer kept at its pin (new layout of both levels)
     - pass, largest -1.5 ps at SS
     - 859 misses at SS, every output -2.1 to -2.9 ps
   * - each clock's root buffer moved to its pin
     - pass
     - ``scan_in[32]`` -2.6 / +2.8 / -3.2 ps at SS / TT / FF
   * - the top's own scan inputs buffered after stitching
     - pass
     - pass, largest -1.3 ps at SS

The hand-off SPEF is now extracted once for each final layout
(``build/LEVEL/extracted.spef``); the views are written from it, and the
hand-off copies it. The timer reads the kit's sequential cells from the same
copies as sign-off's timer and the hand-off SDC (*Integration notes*,
section Hand-off constraints).

The top's ``func`` views take the setup arcs of ``rst_n`` and ``reg_rst_n``
from a second view written in the same session with ideal clocks
(``flow/handoff/timing_view.tcl``). With the ideal clock's transition left at
zero, ``rst_n`` still read 7.1 ps pessimistic, because the synchronizer's
setup time depends on its clock's slew; the ideal clock now takes the slew
at the capturing register's clock pin (28.3 ps at SS), and the arc agrees.
The views log the ports that they treat so:

.. code-block:: text

   flow: rst_n bounded without clock latency, captured at u_core_reset_sync.stage1$_DFF_P_/CLK (latency 301.0 ps, transition 28.3 ps)
   flow: reg_rst_n bounded without clock latency, captured at u_reg_reset_sync.stage1$_DFF_P_/CLK (latency 103.1 ps, transition 10.4 ps)

The partition's ``ub_data[192]`` to ``[202]`` and ``dl_twiddle[251]`` had
been buffered by the timing-driven global placement 50 to 90 um inside, and
``buffer_ports`` left them as they were. The top's ``smp_*`` buffers lay 50
to 60 um inside the west strip, its north scan inputs' in the channels, and
its ``clk`` root 74 um below the pin. The flow now moves each input's buffer
to its pin after placement, bars repair from the pin's net, and moves the
clock roots after the tree (``move_input_buffers`` and
``keep_input_buffers`` in ``flow/lib/stage.tcl``). Chains 32 to 34 begin at
top flip-flops, which the stitching joins straight to ``scan_in[32]`` to
``[34]``, so those get a buffer after stitching.

Release 1.3
-----------

The release run of ``9c9e932`` built both levels again from an empty
folder, to the same DEFs as the working build in which each step above was
judged, and the checks of ``a71a9a1`` ran on its build. All 24 cases of
the model check passed (largest difference of each level and corner over
both revisions and modes, view less netlist):

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``depth_partition``
     - -1.545 ps, ``bin_data[39]`` setup
     - -1.173 ps, ``fw_twiddle[1]`` setup
     - -1.131 ps, ``fw_twiddle[55]`` setup
   * - ``kilim_dpu``
     - -1.263 ps, ``scan_out[28]`` hold
     - -0.662 ps, ``scan_out[25]`` hold
     - -0.617 ps, ``scan_out[28]`` hold

.. code-block:: text

   model: kilim_dpu.rev1.func.ss: 1260 ports, 2514 slacks compared, 6 untimed in both, 0 port-to-port paths, largest difference -1.263 ps at scan_out[28] hold, 0 misses: pass
   model: edited: 1131 ports, 2260 slacks compared, 2 untimed in both, 0 port-to-port paths, largest difference +5.187 ps at bin_valid hold, 1 misses: FAIL
   model-check-edit: PASS (the check failed on the edited view)

The partition's views were written again from the new parasitics and
layout, so the top was laid out again from them. Its sign-off slack in the
release run, both revisions alike:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``func``
     - +70.8 ps (release 1.2: +52.0)
     - +38.1 ps
     - +13.5 ps (release 1.2: +13.4)
   * - ``scan_shift``
     - +5,358.3 ps (release 1.2: +5,239.3)
     - +38.1 ps
     - +13.5 ps (release 1.2: +13.4)

The cross-level clock skew is 29.8 ps, within the project's 30 ps (26.3 ps
in release 1.2). The trunk move now also takes a tree whose two trunks hang
on two leaf buffers of one level, which the new placement gave; the
release run's tree again hung both on one.

The endpoint check of the hand-off SDC passed all 24 cases: 18,098
endpoint slacks of the partition (18,102 in revision 2) and 34,269 of the
top in each, the largest difference 0.001 ps on either side, and each
case's worst setup and hold slack within 0.001 ps of sign-off's. Two
endpoints of the top in ``func``, the AND gates where case analysis stops
the reset bypass (``_28152_/B`` and ``_29804_/A``), were listed by the
project's session only and were timed in a second session of the hand-off
file, which gave the same slack (599.6 and 9,971.3 ps). With
``bin_valid``'s output budget 50 ps longer, the check fails, as the worst-slack
check of release 1.2 did not:

.. code-block:: text

   handoff-sdc: edited: bin_valid setup: hand-off 38.075 ps, project 88.075 ps, -50.000
   handoff-sdc: edited: 18098 endpoint slacks compared, largest setup difference -50.000 ps at bin_valid, ... 1 misses: FAIL
   handoff-sdc-endpoints-edit: PASS (the check failed on the edited budget)

What was not done
-----------------

- The check compares each port's worst slack, not each arc of the view.
  A view arc whose path is not the port's worst can be wrong unseen.
- The views are checked under the hand-off SDC's environment only (a
  ``BUFx4_ASAP7_75t_L`` at every input, 5 fF at every output). A much
  stronger driver or a longer outside wire shifts the lumped-load error at
  the pins; it was not measured.
- The reset arcs in the ``func`` views are right under a max-delay bound
  that ignores clock latency, and pessimistic by the synchronizer's latency
  under any clock-based constraint.
