Integration notes
=================

Kilim-DPU is delivered as one hardened top level, ``kilim_dpu``, which the
die carries 16 times for a 256x128 array. These notes give what you need to
place and connect it. The behaviour at the ports is in the *Kilim-DPU
interface*, and the structure in the *Kilim-DPU specification*.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 530.9 x 331.8 um, 1.6:1, west and east the short edges
   * - West edge
     - ``smp_*``, from the abutting column buffer
   * - East edge
     - ``bin_*`` (1,034 pins), toward the depth-frame writer across a channel
   * - North edge
     - ``clk``, ``rst_n``, ``reg_*``, ``reg_clk``, ``reg_rst_n``,
       ``scan_*``, ``test_mode``
   * - Signal layers
     - M1 to M7
   * - Supply
     - M8 and M9 mesh, fed from bumps (hybrid bonds) on M9 at a 20 um pitch
       with 10 um pads, alternating VDD and VSS

Timing
------

The core clock is 1.35 GHz and the register clock 100 MHz, asynchronous to
each other. The block's constraints assume the budgets below outside its
pins, counted from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Outside budget
   * - ``smp_*`` in
     - func
     - 260 ps
   * - ``bin_*`` out
     - func
     - 330 ps
   * - ``reg_*`` in and out
     - func, scan_shift
     - 4 ns
   * - every port
     - scan_shift
     - 4 ns

Each port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF in the
block's analysis. The constraints are in ``constraints/``, one file for each
mode (``func`` and ``scan_shift``), both in ps and fF.

The depth-frame writer can count on a fixed latency of 11 ``clk`` cycles from
the fourth cycle of a burst at the west port to its east word.

Test
----

The block has 36 scan chains. Chains 0 to 31 run through the partitions
(chain k of partition p is bit 4p+k), chains 32 to 34 through the top's
``clk`` registers and chain 35 through its ``reg_clk`` registers. Every chain
stays in one clock domain. ``scan_en`` high shifts; ``test_mode`` high
bypasses the reset synchronizers so that the resets are controlled from the
pins. In shift both clocks run at 100 MHz. ASAP7's scan flip-flops have only
an inverted output, so a chain inverts the data once for each flip-flop.

Resets
------

``rst_n`` and ``reg_rst_n`` may be asserted asynchronously. Hold ``rst_n``
low for at least 16 ``clk`` cycles and ``reg_rst_n`` for at least 4
``reg_clk`` cycles. After a core reset the block accepts samples only after
an apply through the register port, and only from the next sweep that opens
with pixel group 0.
