kilim_dpu-01 and -02: first placement of the top level
======================================================

The first placement of the top level (22,099 cells of its own, eight
partitions as hardened blocks from their placed views) missed setup at the
slow corner by 92.0 ps, with a total of -448 ps.

.. code-block:: text

   scan_out[19]   -92.0 ps   u_partition4/scan_out[3], 102 ps inside the partition,
                             then 340 ps of buffered wire to the north edge
   scan_out[34]   -64.0 ps
   scan_in[16]    -10.0 ps
   rst_n -> u_bin_collector.bin_data[*]   -3.7 ps

Every scan port path failed only because the functional-mode constraints
gave the scan ports half a period each way, although the chains shift only
in the scan-shift mode. The reset path ran from the reset pin through the
synchronizer's test-mode bypass, which synthesis had merged into the
collector's gating, and across the die to the east strip.

The functional mode now gives the scan ports a token budget of 50 ps
(a budget of zero is read by the sign-off command as none), and the
collector registers the core reset at the east edge. Run kilim_dpu-02
placed the same floorplan:

.. list-table::
   :header-rows: 1

   * - Figure
     - kilim_dpu-01
     - kilim_dpu-02
   * - WNS at SS
     - -92.0 ps
     - +121.6 ps
   * - TNS at SS
     - -448 ps
     - 0
   * - Worst path
     - scan_out[19]
     - u_twiddle_engine.remainder[0], register to register
   * - Early sign-off (lock, placement, sdc, constrained, exceptions)
     - sdc failed
     - all passed

Hold, other corners and routability were not judged in these runs.
