Design review
=============

The architecture was reviewed before design work by reading only the
requirements and the plan, and a second time by reading the plan and the
requirements against the first review's fixes. The plan for release 1.1,
which gates the memories' clocks, was reviewed in the same way (R13 to R16),
and so were the plan for release 1.2, which hands off stand-alone constraints
and scan chain listings and balances the top's scan chains (R17 to R22), and
the plan for release 1.4, which adds the 1.5 GHz speed grade (R23 to R32, in
their own section below). Each finding is a case that was worked through the
plan step by step. The fixes are part of the specification (*Kilim-DPU
interface* and *Kilim-DPU specification*). The last column names the bench
run (``+test=NAME``), flow run or own check that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a background read at a burst's first cycle and a fixed write slot
       five to seven cycles later, an idle gap of D-4 cycles puts the next
       burst's read on the previous write in the single-port background
       macro, and a short dropped burst shifts the next burst in the same way.
     - serious
     - Bins use the 1R1W ``fakeregfile_128x64``. The background macro gives
       reads the port and holds the write-back for at most one cycle in a
       one-entry buffer. Windows of four cycles never overlap, so accepted
       reads of one partition are at least four cycles apart.
     - ``order``
   * - R2
     - A burst with only frame f+1 flagged must end at R+P0+P2+P3, but after
       the loop has added P1 the sum R+P0 is held nowhere, so revision 2
       cannot be a change of select qualifiers within the ECO's 250 cells.
     - serious
     - Revision 2 forces a flagged sample to zero in each lane's local sample
       register and holds its background update, so every product of it is
       zero and forwarding, write-back and emission need no change.
     - ``sat`` with ``+rev=2`` on the revision-2 RTL; the revision-2
       partition's sign-off of release 1.0 (passed, 149 cells added, none
       moved)
   * - R3
     - One pixel twice in a row across a frame-group boundary: the second
       burst reads the background average before the first burst's
       write-back and discards its updates.
     - serious
     - The second burst takes the average from the write-back buffer or the
       update register when the local pixel matches, and the bins from the
       sums in flight.
     - ``order``
   * - R4
     - Pixel group 0 sends frames 8 to 11 and at once 12 to 15: the swap to
       group 12 comes before the engine has filled its table, and the rest
       of frame group 8 is lost.
     - serious
     - The interface states the legal order (frame groups in sequence, each
       starting at least the engine's bound of 1,024 cycles after the
       previous one). Other orders are dropped with ``TABLE_MISS``.
     - ``order``
   * - R5
     - The core turns ready during frame group 0 of a sweep and accepts later
       frame groups of pixels whose group-0 burst it dropped, so their bins
       add to words that no sweep start zeroed.
     - serious
     - After a reset or an apply the core accepts bursts only from a sweep
       that opens with pixel group 0.
     - ``reset``, ``apply``
   * - R6
     - A core reset alone after an apply returns the core's configuration to
       reset values while the staging registers still read the applied ones.
     - serious
     - After a core reset the core is not ready, and ``STATUS`` shows
       ``CONFIG_LOST``, until the next apply completes.
     - ``reset``
   * - R7
     - A burst dropped in its last cycle and resent at once: the resent
       burst's operand select takes the dropped burst's sum in flight.
     - minor
     - The drop travels with the burst and clears its forwarding qualifier.
     - ``order``
   * - R8
     - One clock gate for a whole lane stays open seven cycles in eight,
       because a burst occupies the lane's stages for seven cycles.
     - minor
     - One gate for each group of pipeline stages, enabled by that group's
       valid bits.
     - power of ``workload`` in the partition sign-off; no lane-wide gate was run to compare
   * - R9
     - The partition's size could be read as cells at 62% plus macros, which
       is 74% by sign-off's count.
     - minor
     - Utilization counts cells, taps and macros over the core, and the
       partition is sized from that.
     - floorplan check in CI (``make partition-check``)
   * - R10
     - The top's share of the IR-drop limit (2.2%) rested on no bump pitch.
     - note
     - Bumps on M9 at a 20 um pitch with 10 um pads, each given to sign-off
       as points on the M9 straps under its pad. With each partition's current
       spread over its supply vias the top's grid drops 1.56% and 1.59%
       (``make top-ir``); sign-off's check, with each partition as one sink
       at its centre, reads 10.3% and 13.3% (a tool row).
     - the top's full sign-off run (``ir``), with the partition's own drop
       added by ``make targets-ir``
   * - R11
     - With 12 frames a sweep and a serpentine readout, every second sweep
       starts at pixel group 511, so a core that waits only for a burst of
       pixel group 0 accepts groups 1 to 511 from frame group 4 on, on top of
       stale sums.
     - serious
     - Every sweep must open with pixel group 0. A sweep that opens with
       another pixel group is dropped whole and sets ``SWEEP_ORDER``.
     - bench run ``order`` (a sweep that opens with pixel group 5, and a
       serpentine sweep whose frame group 0 runs down from pixel group 511
       right after an apply)
   * - R12
     - An apply stays pending while the core is in reset. A staging write or
       a register-port reset in that time can change the staging bus while
       the core loads it after its reset, so it loads a mixture of old and
       new values.
     - serious
     - The staging registers are frozen from the request until the handshake
       ends, against writes and ``reg_rst_n`` alike; such writes are
       acknowledged and ignored. A register-port reset cancels a pending apply
       only while the port sees the core in reset, and that view lags the core
       by up to three ``reg_clk`` cycles. The core therefore answers a request
       only once its background clear has ended, 256 ``clk`` cycles after its
       reset, so a cancel never returns the staging registers to their reset
       values during a load.
     - bench runs ``apply`` and ``handshake`` (the sections on a
       register-port reset in the last cycles of a core reset and soon after
       it, which failed before the core waited for its clear)
   * - R13
     - Gating the memories' clocks puts a clock gate ahead of each macro's
       clock pin. Clocked like a register, the gate delays the memory's
       clock by its own delay, and the accumulate loop (memory read, operand
       select, 32-bit complex add) and the background stage lose that delay
       at the slow corner; hold at the background memory's inputs tightens by
       as much at the fast corner.
     - minor; serious if the loop's slack is under one gate delay
     - The tree clocks each memory's gate one stage earlier than a register,
       so that the memory's clock pin keeps its release-1.0 arrival and the
       gate's delay falls in the enable path, which the clock-gating checks
       time. The loop, the background stage and the enables are compared
       with release 1.0 at placement and behind the tree, and the top's
       trunks are balanced again against the new partition views.
     - the placed-timing comparison in run record depth_partition-09; the
       partition and top sign-off runs of release 1.1; the clock skew
       across the levels in ``make targets`` and the flat timing of both
       levels in ``make flat-timing``
   * - R14
     - Each gate needs ``scan_en``, so every memory wrapper gains a port,
       every wrapper instance in the lanes and the background unit changes,
       and the revision-2 patch edits the same files.
     - minor
     - The port change is part of the specification. The revision-2 patch
       is rebased where its context moved, with its function unchanged, and
       the revision-2 ECO is made again on the new routed partition under
       the same rules (at most 250 cells added or moved).
     - the revision-2 equivalence proof against the patched RTL; the
       revision-2 bench runs; the revision-2 partition's sign-off with its
       ECO goal
   * - R15
     - The memory models charge every clock edge whether or not the memory
       is enabled, while a compiled memory charges little for a disabled
       edge, so most of the saving would not carry over to one.
     - note
     - The saving is given as an estimate on the typical-only models, with
       what a compiled memory would keep of it (the clock tree's load at the
       macro pins and the memory's own clock input).
     - the release-1.1 power record; the memory clock check of ``make
       bench``, which fails a run if a macro's clock pin sees an edge that
       its enable and ``scan_en`` do not allow, and prints the share of
       edges that reach the macros
   * - R16
     - The plan's power density of the macros was stale: the 41.2 mW that
       the drop limit assumes for the partition's macros (2.5 mW a 128x64
       macro, 1.2 mW the 256x32 one) is about 3.0 W/mm2 of the partition,
       not 1.8.
     - note
     - The specification's power section gives the figure from the
       per-macro power: 41.2 mW on the partition's 13,537 um2, about
       3.0 W/mm2.
     - no test; a figure in the specification only
   * - R17
     - The port budgets count from the mean clock arrival at the block's own
       registers, about 363 ps at the top at SS and far less at FF. One
       hand-off SDC for each mode that writes this reference as the SS
       number moves every ``bin_*`` and ``smp_*`` hold check at FF by the
       spread between the corners, so the file disagrees with sign-off there.
     - serious
     - A reference that the timer evaluates at each corner (a register's
       clock pin) may stay in one file for each mode. A numeric reference
       needs one file for each mode and corner, named on its first line. The
       integration notes give the mean at each corner.
     - the hand-off SDC check (``make handoff-sdc-check``) at SS and FF in
       both modes of all four configurations
   * - R18
     - No top flop lies near a partition chain's scan pins. The west strip
       ends about 90 um west of the west column's pins, and the east column
       needs about 1,550 segment flops against the collector's 1,034, so some
       segments cross the die.
     - minor
     - Segments are drawn by region: for the west column from the west
       strip's band beside the row, and for the east column from the row's
       collector registers and then the strip's easternmost flops. The
       stitching reports the scan wire that it adds.
     - the top's stitching report (chain lengths and scan wire); the top's
       sign-off routing and timing; the scan-shift simulation
   * - R19
     - A segment ahead of a partition chain, between ``scan_in[4p+k]`` and the
       partition's ``scan_in[k]``, drives a partition input from a top flop in
       the netlist but from the port in the RTL. Equivalence compares every
       partition input, so the top's checks would fail on 32 pins even with
       ``scan_en`` held low.
     - serious
     - Each segment goes behind its partition chain, from the partition's
       ``scan_out[k]`` to the top's ``scan_out[4p+k]``. Both are outputs that
       scan adds, which equivalence does not compare.
     - the top's sign-off equivalence checks; the layout-netlist
       equivalence of ``make equiv-top``
   * - R20
     - The stitching's synchronizer rule was said never to match, because its
       pattern ends in a literal dollar sign, which no name such as
       ``u_apply_sync.meta`` has.
     - no fault
     - Synthesis names these flops with a ``$_DFF`` suffix
       (``u_core_reset_sync.stage1$_DFF_P_``), so the literal dollar sign is
       what matches. The rule stays as it is, and the stitching prints how
       many chain ends it moved, so that the rule is seen working.
     - the top's stitching report; the top's sign-off crossings check
   * - R21
     - The revision-2 top reuses the revision-1 layout with the revision-2
       partition views, so no flow run times it and its hand-off SDC has no
       flow report to compare with.
     - note
     - Every hand-off SDC is compared with sign-off's timing of its own
       configuration.
     - the hand-off SDC check on the revision-2 top
   * - R22
     - The top netlist holds the partitions as blocks, so a trace from it
       alone stops at each partition and would give chains 0 to 31 the
       length of their segment, about 97.
     - note
     - The top's listing joins each partition chain, taken from the
       partition's listing of the same revision, to its segment. The
       scan-shift simulation takes its chain lengths from the listings.
     - the scan-shift simulation of both revisions (``make scan-shift`` and
       ``make scan-shift-rev2``)

The 1.5 GHz speed grade
-----------------------

Release 1.4 closes the same block at 0.6666 ns by moving work across the
existing stage boundaries, with no stage added and no locked limit
loosened. Run record speed-grade-01 times release 1.3's layouts at the new
period.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - Cutting the background stage down to a select and the subtract breaks
       the serpentine boundary. When the macro's word and the update register
       feed nothing but a 2:1 select, a pixel that returns across a
       frame-group boundary subtracts while its fourth update, a4, is still
       being computed.
     - serious
     - The background memory is read one cycle earlier, from the ``dl_*``
       ports, and its word is registered. The select, the subtract and the
       update then start from registers, and the returning pixel takes a4
       from the update register.
     - the serpentine section of the locked ``order`` run with no idle
       cycles, on the new RTL; the background stage's path group at
       placement and behind the tree (run record speed-grade-02)
   * - R24
     - The retiming left out the enables of the memory clock gates. On the
       release-1.3 layout the tree took 94 ps from that group between
       placement and the tree (run record speed-grade-01).
     - serious
     - Each memory enable is held in a register beside its gate, loaded one
       cycle ahead, which drives both the gate and the macro and resets with
       the valid bits. Both enable groups are judged behind the tree.
     - the partition's path groups behind the tree (run record
       speed-grade-02); the memory clock check and the internal memory
       access checks of the bench, with the reset in mid-traffic of bench run
       ``reset``
   * - R25
     - The partition's port budgets stayed at their 1.35 GHz values. At
       0.3333 and 0.4074 ns they add up to 740.7 ps, more than the 666.6 ps
       period.
     - serious
     - Input delay 300.0 ps and output delay 366.6 ps, in the configurations
       of both revisions.
     - sign-off's ``sdc`` and ``constrained`` checks on the partition in both
       revisions; the hand-off SDC endpoint check
   * - R26
     - Revision 2 had no margin for the tree and for its own gating. On the
       release-1.3 layout the flagged-sample gating cost 23 to 25 ps on the
       background update and the lanes' sample copies (run record
       speed-grade-01).
     - serious
     - The ECO script is run on the trial layout before the RTL is frozen,
       and its paths must hold at least +25 ps at placement in revision 2.
     - the ECO on the trial layout (run record speed-grade-02); the
       revision-2 partition's sign-off
   * - R27
     - The choice between the read and the write-back cannot come from the
       entry registers. When the next burst follows with no gap, they still
       hold the previous one.
     - minor
     - The choice and the address are formed from ``dl_valid``, ``dl_pos``
       and ``dl_pixel`` against ``side``, within the partition's input
       share.
     - bench runs ``order`` and ``random``, with gaps of 0 to 4 cycles
       between bursts
   * - R28
     - Falling back to 0.7407 ns in the lock would loosen a locked limit.
     - minor
     - No lock is loosened. A miss stays listed with its figure and its
       cause, and release 1.3 remains the latest release signed off.
     - ``signoff lock`` in a checkout of release 1.3, as recorded in
       *Kilim-DPU*, section Releases
   * - R29
     - A register inside the engine's digit loop breaks both bounds: about
       1,036 cycles to fill a frame group's table against 1,024, and about
       2,103 to ready against 2,048.
     - note
     - One register stage for each multiply, outside the loop. The figures
       are measured, not estimated.
     - the twiddle fill check in ``make bench`` (754 and 1,538 cycles) and
       ``make bench-fill-edit``
   * - R30
     - The plan's arithmetic was off. With the memories' 10% derate a
       path from a memory to a register has about 365 ps, not 380, the
       three groups fall short by about 51, 54 and 25 ps, and the
       partition's VSS drop scales to about 0.52%.
     - note
     - Corrected in the plan.
     - the path groups at the new period (run record speed-grade-01); the
       partition's ``ir`` check
   * - R31
     - The interface's lowest ``reg_clk`` rested on the old period.
     - note
     - Restated from 0.6666 ns (17.6 MHz).
     - no test; a figure in the interface only (the bench runs ``reg_clk``
       at 100 MHz)
   * - R32
     - The added flip-flops take the chains past 1,000. Thirty-five chains of
       1,000 hold 35,000 ``clk`` flip-flops, release 1.3 has 34,548, and the
       retiming adds flip-flops in every partition.
     - note
     - The chains are balanced again by release 1.2's rules, with every
       ``clk`` chain within 1% of the mean, and the interface states the
       longest.
     - the scan chain listings; the scan-shift simulation of both revisions
