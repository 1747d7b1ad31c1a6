kilim_dpu-05: first full sign-off of the top level
==================================================

The routed top of kilim_dpu-04 went through the whole sign-off run
(``signoff run signoff/kilim_dpu.toml -j 8``, 89 minutes). It passed 22
checks and failed eight:

.. code-block:: text

   FAIL  crossings    1 of 3 items passed, 838 s
         fail unlisted/func: 223 crossings with no [[crossing]] entry: ...
         fail reset/rst_n: rst_n to u_bin_collector.local_reset: stage 1 of 2 ... must feed one flip-flop ...
   FAIL  electrical   12 of 13 items passed, 2420 s
         fail port_buffers: 5 ports meet logic with no buffer or pad between: reg_addr[4], ... reg_req
   FAIL  slack        35 of 36 items passed, 2422 s
         fail hold/scan_shift/FF: -0.001406 ns (at least 0), rst_n to u_core_reset_sync.stage1$_DFF_P_/D
   FAIL  drc          3 of 5 items passed, 2678 s
         fail rule/M4.S.2: 80 of 'Min. horizontal spacing between M4 : 40nm' at (396.61, 326.66) ...
         fail rule/M4.W.3: 3924 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   FAIL  ir           0 of 2 items passed, 2685 s
         fail drop/VDD: 17.391 % (at most 2.2), 122 mV at u_partition3 (236.979, 291.903)
         fail drop/VSS: 18.795 % (at most 2.2), 132 mV at u_partition3 (236.979, 292.287)
   FAIL  routing      5 of 7 items passed, 5343 s
         fail rules/Lef58EolKeepOut/M4: 14722 in .../routing/violations.txt: _06291_ and inst:u_partition4 at 522.226 75.408 um, ...
         fail rules/Lef58EolKeepOut/M5: 136 in .../routing/violations.txt: _10771_ and inst:u_partition0 at 147.696 76.900 um, ...
   FAIL  levels       0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=1461 period_ns=0.7407 setup_slack_ns=0.076977 hold_slack_ns=-0.001406 ...

Causes and what followed:

- **crossings.** Synthesis had merged the test bypass of the core reset
  synchronizer (``test_mode ? rst_n : stage2``) into a consensus OA222, so
  rst_n still reached the reset logic with test_mode held low. The two
  arms of the bypass are now kept as nets of their own, which leaves rst_n
  in one AND gate with test_mode. The status flags, the apply handshake and
  the staging registers got their crossing entries. On a trial layout of
  the new RTL the check passed (6 of 6 items).
- **slack.** The hold of rst_n into its synchronizer is timed in scan_shift
  only, and the flow repaired hold in func. The clock and route stages now
  repair it with the reset exceptions taken back.
- **electrical.** Five register-port inputs met logic without a buffer. The
  global placement stage now buffers every port.
- **drc.** Both rules fire on M4 inside the partitions, at the M4 pads of
  the M4 to M5 vias on the memories' supply bars, which are 0.096 um tall
  like the bars. The partition's own run checks 36 of its 152 windows and
  met none of them. Not mended.
- **ir.** The block draws 1.46 W on 0.176 mm2 (8.3 W/mm2), and the M8 and
  M9 mesh of 1.6 um straps at 10.8 um feeds it from the bumps. Not mended
  in this layout.
- **routing.** The sign-off's router rules find end-of-line keep-outs
  between the top's M4 wires and the abstract's shapes at the east edge of
  the east column, and on M5 at the partitions' north pins, which the
  router's own check during the flow did not count. Not mended.
- **levels.** The partition's passing run predates the RTL change above, so
  it no longer matches; the partition is signed off again before the top.
- **record.** The top has no row yet.

The layout then was rebuilt with these fixes (kilim_dpu-06).
