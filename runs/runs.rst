Runs
====

Every run that decided something, at either level. WNS and TNS are setup
slack at the slow corner with OCV and uncertainty in; hold is the worst hold
slack at the fast corner. A dash means that the stage does not give the
figure. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - depth_partition-01
     - placement
     - +28.5
     - 0
     - not measured
     - -
     - -
     - 183.8 x 73.7 um, 66% after placement
   * - depth_partition-02
     - clock tree, stopped in hold repair
     - +23.3
     - 0
     - -30.7
     - -
     - -
     - 4446 hold buffers at the stop
   * - depth_partition-03
     - clock tree
     - +11.9
     - 0
     - +10.0
     - -
     - -
     - 182.6 x 72.6 um core, 67% after the tree
   * - depth_partition-04
     - final (timed without wires)
     - +60.4
     - 0
     - -17.8
     - 0 (959 over the adjusted capacity)
     - 0
     - 182.6 x 72.6 um core
   * - depth_partition-05
     - final, layout and timing checks
     - +27.8
     - 0
     - +12.9
     - 0 (920 over the adjusted capacity)
     - 0
     - 182.6 x 72.6 um core, 68%
   * - depth_partition-06
     - full sign-off (ir and record open)
     - +29.2
     - 0
     - +13.2
     - 0 (1004 over the adjusted capacity)
     - 0
     - 182.6 x 72.6 um core, 67.7%
   * - kilim_dpu-01
     - placement
     - -92.0
     - -448
     - not measured
     - -
     - -
     - 530.9 x 331.8 um
   * - kilim_dpu-02
     - placement
     - +121.6
     - 0
     - not measured
     - -
     - -
     - 530.9 x 331.8 um
   * - eco-01
     - revision-2 ECO, full sign-off (ir and record open)
     - +13.6
     - 0
     - +13.2
     - -
     - 0
     - 182.6 x 72.6 um core, 140 cells added
   * - kilim_dpu-03
     - clock tree and routing (global route +84.2 ps; detailed route not clean)
     - +84.2
     - 0
     - +10.2
     - 1
     - 16916
     - 530.9 x 331.8 um
   * - depth_partition-07
     - full sign-off, passed
     - +26.9
     - 0
     - +12.5
     - 0
     - 0
     - 182.6 x 72.6 um core
   * - kilim_dpu-04
     - final, routed clean
     - +73.8
     - 0
     - +13.4
     - 0
     - 0
     - 530.9 x 331.8 um
   * - kilim_dpu-05
     - full sign-off of kilim_dpu-04, eight checks failed
     - +77.0
     - 0
     - -1.4
     - 0
     - 0
     - 530.9 x 331.8 um
   * - eco-02
     - revision-2 ECO on depth_partition-07
     - +9.3
     - 0
     - +13.0
     - -
     - 0
     - 182.6 x 72.6 um core, 149 cells added
   * - kilim_dpu-06
     - full sign-off, 26 checks passed (routing, drc, ir, record open)
     - +78.5
     - 0
     - +13.3
     - 0
     - 0
     - 530.9 x 331.8 um
   * - depth_partition-08
     - full sign-off, passed (supply vias at the memories, abstract pins)
     - +26.9
     - 0
     - +12.5
     - 0
     - 0
     - 182.6 x 72.6 um core
   * - kilim_dpu-07
     - full sign-off, 26 checks passed (ir by the check's partition model, record open)
     - +89.4
     - 0
     - +13.2
     - 0
     - 0
     - 530.9 x 331.8 um
   * - kilim_dpu-08
     - full sign-off at ``42dc576``, 29 checks passed, record open until the release run records it
     - +89.4
     - 0
     - +13.1
     - 0
     - 0
     - 530.9 x 331.8 um
   * - eco-03
     - revision-2 ECO on depth_partition-08, full sign-off passed
     - +12.9
     - 0
     - +12.5
     - -
     - 0
     - 182.6 x 72.6 um core, 149 cells added
   * - release 1.0, depth_partition
     - rebuilt from a clean checkout of ``31fe7b3``, full sign-off passed
     - +26.9
     - 0
     - +12.5
     - 0
     - 0
     - 182.6 x 72.6 um core
   * - release 1.0, kilim_dpu
     - the same run, full sign-off passed
     - +89.4
     - 0
     - +13.2
     - 0
     - 0
     - 530.9 x 331.8 um
   * - release 1.0, depth_partition_rev2
     - the same run, revision-2 ECO, full sign-off passed
     - +12.9
     - 0
     - +12.5
     - -
     - 0
     - 182.6 x 72.6 um core, 149 cells added
   * - release 1.0, kilim_dpu_rev2
     - the same run, full sign-off passed
     - +89.4
     - 0
     - +13.2
     - 0
     - 0
     - 530.9 x 331.8 um
   * - depth_partition-09
     - memory clocks gated; two routes failed at the memories' pin edges
       (1,439 and at least 1,735 violations) until the outline and the
       macro positions were those of release 1.0; full sign-off at
       ``f000589`` passed but for ``record`` (66.1 mW against 179.8)
     - +30.7
     - 0
     - +12.5
     - 0
     - 0
     - 182.6 x 72.6 um core, 45 clock gates
   * - release 1.1, depth_partition
     - release run of ``91e2883``, full sign-off passed
     - +30.7
     - 0
     - +12.5
     - 0
     - 0
     - 182.6 x 72.6 um core, 66.1 mW
   * - release 1.1, kilim_dpu
     - the same run: 28 passed, ``drc`` failed on one V4 marker at a
       partition pin
     - +88.4
     - 0
     - +13.6
     - 0
     - 1
     - 530.9 x 331.8 um, 551.1 mW
   * - release 1.1, depth_partition_rev2
     - the same run: 29 passed, ``faults`` failed on the chain tracer
     - +12.2
     - 0
     - +12.5
     - -
     - 0
     - 126 cells added, 66.2 mW
   * - kilim_dpu-09
     - top routed again with the partition's cut obstructions, full
       sign-off at ``9b3f49b`` passed
     - +88.4
     - 0
     - +13.6
     - 0
     - 0
     - 530.9 x 331.8 um, 551.1 mW
   * - release 1.1, all four configurations
     - release run of ``90a02c5``: ``SIGNOFF PASS`` at both levels of both
       revisions, own checks passed; top's DRC passed in a second draw
     - +30.7 / +88.4 / +12.2 / +88.4
     - 0
     - +12.5 / +13.6 / +12.5 / +13.6
     - 0
     - 0
     - 66.1 / 551.1 / 66.2 / 551.5 mW
   * - kilim_dpu-10
     - top stitched again with a segment behind each partition chain at
       ``047ab64``; sign-off passed every check that it reached, the
       rest in an ``--only`` run
     - +52.0
     - 0
     - +13.4
     - 0
     - 0
     - 530.9 x 331.8 um, longest chain 988
   * - release 1.2, all four configurations
     - release run of ``b07a4f3``: ``SIGNOFF PASS`` at both levels of both
       revisions, own checks and the hand-off SDC check passed
     - +30.7 / +52.0 / +12.2 / +52.0
     - 0
     - +12.5 / +13.4 / +12.5 / +13.4
     - 0
     - 0
     - 66.1 / 551.7 / 66.2 / 552.1 mW, longest chain 988
   * - timing views (both levels)
     - both levels laid out again with each input's buffer and each clock's
       root buffer at its pin, views from the hand-off SPEF; model check
       passed in the working build (run record *Timing views checked port
       by port*)
     - +16.6 / +61.9 (flow)
     - 0
     - +13.4 / +14.5 (flow)
     - 0
     - 0
     - 530.9 x 331.8 um
   * - release 1.3, all four configurations
     - release run of ``9c9e932``: ``SIGNOFF PASS`` at both levels of both
       revisions, own checks passed; hand-off, endpoint and model checks of
       ``a71a9a1`` on its build passed, five listed misses of the
       router's-timer check; top's DRC passed in a second draw
     - +24.0 / +70.8 / +11.7 / +70.7
     - 0
     - +12.8 / +13.5 / +12.8 / +13.5
     - 0
     - 0
     - 65.8 / 549.3 / 65.8 / 549.7 mW, longest chain 988
   * - speed-grade-01
     - release 1.3's layouts timed at 0.6666 ns (sign-off's slack check,
       every endpoint, flat timing)
     - -46.7 / -3.3 / -62.4 (rev. 2); flat -50.7
     - 587 partition endpoints fail
     - +12.8 / +13.5
     - -
     - -
     - release 1.3's layouts
   * - speed-grade-02
     - partition retimed and laid out five times, revision-2 ECO on the
       trial layouts; final of attempt 5 in the flow's timer
     - +4.9 (flow); sign-off +8.9
     - 0
     - +11.1 (flow); sign-off +12.0
     - 0
     - 0
     - 62.5% starting utilization, 109 ECO cells

   * - speed-grade-03
     - top laid out three times on the retimed partition, clock balance
       against the partitions' views; run 3 routed, in the flow's timer
       and flat timing
     - +26.0 (flow); flat +18.9
     - 0
     - +13.8 (flow); flat +12.7
     - -
     - 0 router markers
     - cross-level skew 25.7 ps, chains within 1% of the mean
   * - handoff-sdc-timers
     - release 1.3's hand-off SDC check rebuilt by hand in both timers, on
       the release-1.3 build
     - -
     - -
     - -
     - -
     - -
     - cause of the five misses found, 24 cases within 0.161 ps
   * - release 1.4, all four configurations
     - release run of ``00f5768``: ``SIGNOFF PASS`` at both levels of both
       revisions, own checks, hand-off, endpoint and model checks passed;
       top's DRC passed in a second draw
     - +8.9 / +33.2 / +7.6 / +33.2
     - 0
     - +12.0 / +13.1 / +11.2 / +13.1
     - 0 (partition 1,260 tracks over the adjusted capacity, all with free
       tracks)
     - 0
     - 73.8 / 615.2 / 73.8 / 615.6 mW at 1.5 GHz, longest chain 1,003
   * - top-mend-01
     - mended top RTL laid out at ``bf36cb4``, bench sections before and
       after the mend, flat timing with the memories at 10%; sign-off's
       ``slack`` on that layout
     - +22.8 (sign-off); flat +18.9
     - 0
     - +13.7 (sign-off); flat +12.7
     - -
     - 0 router markers
     - cross-level skew 19.5 ps, ``reg_clk`` spread 30.0 ps
   * - kilim_dpu-11
     - ``reg_clk`` tree built on its own 10 ps bound at ``27e7686``;
       sign-off's ``slack`` on that layout
     - +43.0 (sign-off); flat +18.9
     - 0
     - +13.6 (sign-off); flat +12.7
     - -
     - 0 router markers
     - cross-level skew 19.5 ps, ``reg_clk`` spread 4.4 ps
   * - release 1.4.1, all four configurations
     - release run of ``ae02f78``: ``SIGNOFF PASS`` at both levels of both
       revisions, own checks, hand-off, endpoint and model checks passed;
       top's DRC passed in a second draw; the earlier run of ``27e7686`` cut off in the
       revision-2 top's sign-off
     - +8.9 / +43.0 / +7.6 / +45.3
     - 0
     - +12.0 / +13.6 / +11.2 / +13.6
     - no gcell edge short of tracks
     - 0
     - 73.8 / 615.4 / 73.8 / 615.8 mW at 1.5 GHz, cross-level skew
       19.5 ps, longest chain 1,003
