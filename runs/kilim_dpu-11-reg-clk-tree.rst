kilim_dpu-11: the reg_clk tree on a bound of its own
====================================================

The first top layout of the mended RTL (``bf36cb4``, one more ``reg_clk``
register, 215 in all) gave a ``reg_clk`` spread of 30.0 ps at the final
stage, against 7.3 ps in release 1.4. The own check ``targets`` passed it
against the project's bound of 30 ps, but only at the clock report's
rounding to 0.1 ps. A session on the final database with the extracted
parasitics read the arrivals unrounded:

.. code-block:: text

   early: 88.565292 {u_register_block.reg_ack$_SDFF_PP0_/CLK} 15.282 322.11
   early: 88.971550 {u_reg_reset_sync.stage2$_DFF_P_/CLK} 14.742 322.38
   early: 88.987465 {u_reg_reset_sync.stage1$_DFF_P_/CLK} 13.392 323.19
   early: 113.222214 {u_register_block.reg_rdata[17]$_SDFF_PP0_/CLK} 70.416 260.55
   late: 118.569046 {u_register_block.u_ack_sync.data_out$_DFF_P_/CLK} 69.606 233.82

So the spread was 30.004 ps. The three early registers stand beside the
register port's pins in the north-west corner, where the root buffer sits
at the ``reg_clk`` pin, and the tree builder had fed them on a branch of
their own. Both clocks were built in one call under the bound that the
``clk`` tree needs (30 ps), and the builder spent that bound on ``reg_clk``
too.

The clock stage now builds ``reg_clk`` in a call of its own with a bound of
10 ps (commits ``09e3dc4`` and ``27e7686``). The ``clk`` tree comes out the
same at the clock stage, and the routed top changes only through the
``reg_clk`` tree and what the router and repair then do.

.. list-table::
   :header-rows: 1

   * - Figure, final stage
     - One call, 30 ps
     - ``reg_clk`` apart, 10 ps
   * - ``reg_clk`` registers, insertion delay
     - 88.6 to 118.6 ps, mean 115.1 ps
     - 150.3 to 154.6 ps, mean 153.7 ps
   * - ``reg_clk`` spread
     - 30.0 ps
     - 4.4 ps (4.3 ps in ``targets``)
   * - ``clk`` registers of the top, insertion delay
     - 399.2 to 412.3 ps
     - 395.2 to 408.6 ps
   * - skew across the levels, ``clk`` (``targets``)
     - 19.5 ps
     - 19.5 ps
   * - flow's worst setup at SS, hold at FF
     - +20.0 ps, +14.3 ps
     - +40.7 ps, +13.8 ps
   * - sign-off's top setup at SS, hold at FF (``--only slack``)
     - +22.8 ps, +13.7 ps
     - +43.0 ps, +13.6 ps
   * - flat timing, setup at SS and hold at FF
     - +18.9 ps, +12.7 ps
     - +18.9 ps, +12.7 ps

The flat timing's clock report and ``targets`` still round the arrivals to
0.1 ps before they take the spread. With 10.5 ps and 25.7 ps left to the
bound this no longer decides anything, and the report was not changed.
