depth_partition-02 and -03: clock tree and hold repair
======================================================

Run depth_partition-02 built the clock tree on the placed partition with the
33 memory clock pins taken off ``clk`` first and hung on the nearest leaf net
of the finished tree, as is usual when a tree builder gives memories a tree of
their own. The tree itself was balanced (latency 193.9 to 206.0 ps at SS, skew
12.1 ps), but the leaves that took the memory pins slowed down, and the
memories and the flops on those leaves were clocked 40 to 80 ps after the rest.
Hold repair at the fast corner then stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 2894 endpoints with hold violations.
       0 |  0 |    0 | +0.0% | -82.219 | -40233.400 | g_lane[0].u_lane.g_memory[1].u_bin_ram.u_macro/waddr_in[5]
   final |  1 | 4446 | +4.4% | -30.683 |   -159.540 | u_background.u_background_ram.u_macro/addr_in[4]
   [ERROR RSZ-0060] Max buffer count reached.

The tree builder of the place-and-route tool does not make a separate memory
tree. It counts the memory pins among the sinks of the one register tree
(3592 sinks) and balances them with the flops, so run depth_partition-03 left
them on the clock net. The memories then arrived at 568 to 579 ps against 570
to 590 ps for the flops (SS, same reference), and the worst hold slack before
repair was -19 ps at FF.

In run depth_partition-03 hold repair alone spent the setup slack of the port
paths into the background memory down to 0.05 ps (``side`` to
``u_background_ram.u_macro/addr_in[7]``). Setup and hold are now repaired in
one call with both margins (setup 10 ps, hold 10 ps), with the kit's HB delay
cells freed for that call only.

.. list-table::
   :header-rows: 1

   * - Figure
     - depth_partition-02
     - depth_partition-03
   * - Memory clock pins
     - hung on leaves after the tree
     - sinks of the register tree
   * - Tree latency at SS
     - 193.9 to 206.0 ps
     - 188.2 to 207.7 ps
   * - Hold before repair at FF
     - -82.2 ps, 2894 endpoints
     - -19 ps
   * - Hold buffers
     - 4446, stopped
     - 1826
   * - Setup / hold SS / hold FF after the stage
     - not reached
     - +11.9 / +16.8 / +10.0 ps

The clock tree check of sign-off was not run on these two layouts.
