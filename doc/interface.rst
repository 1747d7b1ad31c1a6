Kilim-DPU interface
===================

Kilim-DPU turns the sample stream of one 64x32-pixel tile into nonuniform-DFT
depth bins. This document gives everything that is seen at the ports and the
registers of the top level, ``kilim_dpu``, to the precision that a testbench or
a reference model needs. The reference model in ``model/`` follows it bit for
bit and cycle for cycle.

Ports
-----

All core-side ports are sampled or driven on the rising edge of ``clk``, and
all register-port signals on the rising edge of ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``clk``
     - 1
     - in
     - north
     - core clock, 1.5 GHz (0.6666 ns)
   * - ``rst_n``
     - 1
     - in
     - north
     - core reset, active low
   * - ``smp_valid``
     - 1
     - in
     - west
     - the cycle carries one frame of four pixels
   * - ``smp_data``
     - 48
     - in
     - west
     - sample j in bits ``12j+11:12j``, 12-bit unsigned
   * - ``smp_pixel``
     - 9
     - in
     - west
     - pixel group g (pixels 4g to 4g+3)
   * - ``smp_frame``
     - 12
     - in
     - west
     - frame index n within the sweep
   * - ``smp_sweep_start``
     - 1
     - in
     - west
     - the burst belongs to frame group 0
   * - ``smp_sat``
     - 4
     - in
     - west
     - saturation flag of sample j in bit j
   * - ``bin_valid``
     - 1
     - out
     - east
     - the cycle carries the bins of one pixel group
   * - ``bin_pixel``
     - 9
     - out
     - east
     - pixel group g of the bins, zero while ``bin_valid`` is low
   * - ``bin_data``
     - 1024
     - out
     - east
     - bins, zero while ``bin_valid`` is low
   * - ``reg_clk``
     - 1
     - in
     - north
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - north
     - register-port reset, active low
   * - ``reg_req``
     - 1
     - in
     - north
     - request
   * - ``reg_we``
     - 1
     - in
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 8
     - in
     - north
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - north
     - write data
   * - ``reg_ack``
     - 1
     - out
     - north
     - acknowledge, high for one cycle
   * - ``reg_rdata``
     - 32
     - out
     - north
     - read data, valid with ``reg_ack``, zero otherwise
   * - ``scan_en``
     - 1
     - in
     - north
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - north
     - test mode: the reset synchronizers pass the pins straight through
   * - ``scan_in``
     - 36
     - in
     - north
     - scan chain inputs
   * - ``scan_out``
     - 36
     - out
     - north
     - scan chain outputs

In functional operation ``scan_en`` and ``test_mode`` are low. Scan chain
4p+k (bits 0 to 31) runs through chain k of partition p and then through a
segment of about 100 of the top's ``clk`` registers to ``scan_out[4p+k]``.
Chains 32 to 34 run through the rest of the top's ``clk`` registers and chain
35 through its ``reg_clk`` registers. Every chain stays in one clock domain,
and each of the 35 ``clk`` chains is within 1% of their mean length, in both
revisions. The longest ``clk`` chain holds 1,002 flip-flops in revision 1
and 1,003 in revision 2 (release-1.4.1 run). The hand-off's scan chain listing gives
each chain's flip-flops in shift order.

Sample stream
-------------

Every valid cycle carries one frame of four adjacent pixels: sample j of
``smp_data`` belongs to pixel 4g+j, where g is ``smp_pixel``. A burst is the
four frames f, f+1, f+2 and f+3 of one pixel group on four consecutive cycles,
with f a multiple of 4. Frames f to f+3 form frame group f/4. A sweep has
``SWEEP_FRAMES`` frames, so G = ``SWEEP_FRAMES``/4 frame groups.

Legal order
~~~~~~~~~~~

The readout must send bursts in this order:

- Frame groups come in sequence 0, 1, ..., G-1, and then 0 of the next sweep.
  Every burst of frame group i comes before any burst of group i+1.
- The first burst of a sweep (the first burst of its frame group 0) is pixel
  group 0. The other pixel groups of frame group 0, and all pixel groups of
  later frame groups, may come in any order.
- The first burst of frame group i+1 starts at least 1,024 cycles after the
  first burst of frame group i started. This is the twiddle engine's bound.
  With all 512 pixel groups sent back to back a frame group takes 2,048
  cycles, so a full-rate readout meets it. The bound holds within a sweep.
  Frame group 0 of the next sweep may follow frame group G-1 at once.
- Each pixel group comes at most once in a frame group.
- ``smp_sweep_start`` is high on every cycle of the bursts of frame group 0,
  and low otherwise.
- From the write that requests an apply until ``READY``, the readout sends
  bursts in the order of the new configuration, or none.

Idle cycles (``smp_valid`` low) may come between bursts. With no idle cycles
the block takes four samples per cycle. One pixel group can then come in two
consecutive bursts only across a frame-group boundary, which a serpentine
readout does. That case gives the same bins as any other order.

Burst framing
~~~~~~~~~~~~~

The block frames the stream into windows of four cycles. When no window is
open, a cycle with ``smp_valid`` high and ``smp_frame`` a multiple of 4 opens
one, and it holds that cycle and the next three, whatever they carry. The
next window can open in the cycle after. A window therefore never overlaps
another, and burst starts are always at least four cycles apart.

A cycle with ``smp_valid`` high that comes while no window is open and whose
``smp_frame`` is not a multiple of 4 opens no window. It is dropped, and it
sets ``BURST_ERROR`` when the core is ready and armed (see `Acceptance and
dropping`_). The framing therefore finds the first cycle of the next burst
without an idle cycle, also when a core reset or a power-up cuts a burst in
a stream at full rate.

A window is a good burst when its first cycle has ``smp_sweep_start`` equal
to (``smp_frame`` < 4), and each of its cycles k = 1, 2, 3 has ``smp_valid``
high, ``smp_pixel`` and ``smp_sweep_start`` equal to those of the first
cycle, and ``smp_frame`` equal to the first cycle's plus k. The samples and
``smp_sat`` of each cycle are taken as they are.

Acceptance and dropping
~~~~~~~~~~~~~~~~~~~~~~~

A burst is accepted or dropped whole. A dropped burst changes no bin, no
background average and nothing at the east port. These conditions are decided
in the window's first cycle, in this order:

1. The core is not ready (see `Readiness`_). The window is dropped and no
   status bit is set.
2. Sweep arming. Let ``prev_start`` be the ``smp_sweep_start`` of the previous
   window's first cycle. Every window sets it, dropped or not, and a core
   reset and the load of a configuration by an apply clear it to 0. A window
   whose first cycle has ``smp_sweep_start`` high while ``prev_start`` is low
   opens a sweep. If it opens a sweep, the core is armed when its
   ``smp_pixel`` is 0 and disarmed otherwise, and a disarm sets
   ``SWEEP_ORDER``. While disarmed, every window
   is dropped with no further status bit. The core is disarmed by a core reset
   and whenever it turns not ready. With ``SWEEP_FRAMES`` = 4 every burst
   starts from zero and emits, so no window opens a sweep and the core is
   armed whenever it is ready.
3. First-cycle tag. A first cycle whose ``smp_sweep_start`` differs from
   (``smp_frame`` < 4) drops the window and sets ``BURST_ERROR``.
4. Twiddle tables. With c the current frame group and x the next one (c+1, or
   0 when c = G-1), the burst's frame group i = ``smp_frame``/4 must be c, or
   x with the next table filled. Otherwise the window is dropped and sets
   ``TABLE_MISS``. A frame group of G or more is never held. When i = x and
   i differs from c, the tables swap in this cycle: x becomes the current
   group, and the engine starts to fill the table of the group after it
   (nothing when that group is 0, whose table is always held).

A window that passes these checks is dropped at its end, and sets
``BURST_ERROR``, when any of its cycles k = 1 to 3 breaks the burst rules
above. It is also dropped, with no status bit, when the core turns not ready
while the window is open. Otherwise it is accepted.

A valid cycle outside a window (see `Burst framing`_) sets ``BURST_ERROR``
when the core is ready and armed, and nothing otherwise.

After a core reset or an apply, the core therefore accepts nothing until a
sweep opens with pixel group 0. Every pixel's first accepted burst is then one
of frame group 0, which starts from zero. A readout that runs on through an
apply sets no ``SWEEP_ORDER`` when ``READY`` comes inside frame group 0,
because the windows between the load and ``READY`` set ``prev_start`` again.
The rest of that sweep is dropped, and the next sweep is taken.

Dealing
-------

Pixel 4g+j goes to partition j+4(g mod 2), in row j of the floorplan, at the
partition's local pixel index g/2 (0 to 255). Each partition serves 256 pixels
and keeps eight bins for each.

Processing of an accepted burst
-------------------------------

All arithmetic is on two's-complement integers. ``>>>`` is an arithmetic shift
to the right (a floor division by a power of two), and ``sat16`` clamps to
-32,768 to 32,767.

Background
~~~~~~~~~~

Each pixel has a 32-bit unsigned running average ``avg``, in units of
2\ :sup:`-20` of a sample step. For a burst of pixel P with samples s0 to s3
(frames f to f+3) and ``avg`` = a0 as left by the last accepted burst of P:

- Each sample is corrected by the same a0: ``x_k = (s_k << 3) - (a0 >> 17)``,
  a 16-bit signed value.
- The average is updated once per sample:
  ``a_(k+1) = a_k + (((s_k << 20) - a_k) >>> BG_SHIFT)``, on 33-bit signed
  differences. The pixel's average becomes a4.

After a core reset the background memory is cleared, so every average starts
at 0.

Twiddles
~~~~~~~~

The engine evaluates the phase polynomial, in units of 2\ :sup:`-32` turn,
for frame n:

``phi(n) = (C0 + C1*n + ((C2*n*n) >>> 12) + ((C3*n*n*n) >>> 24)) mod 2^32``

with ``C0`` and ``C1`` taken as unsigned and ``C2`` and ``C3`` as signed 32-bit
values, and the products computed exactly before the shifts. For bin b (0 to
7) the angle is ``theta_b(n) = ((BIN_FIRST + b) * phi(n)) mod 2^32``.

The sine unit maps a 32-bit angle theta to a 12-bit index
``i = ((theta + 2^19) >> 20) mod 4096`` and reads a quarter-wave table
``Q[r] = floor(32767 * sin(pi * r / 2048) + 0.5)`` for r = 0 to 1,024. With
q = i >> 10 and r = i mod 1024, ``SIN`` is ``Q[r]``, ``Q[1024-r]``,
``-Q[r]`` and ``-Q[1024-r]`` for q = 0, 1, 2 and 3, and
``COS(i) = SIN((i + 1024) mod 4096)``.

The Hann window uses the step ``WS = floor(2^32 / SWEEP_FRAMES)``:

``w(n) = (32767 - COS(n * WS mod 2^32)) >> 1``, from 0 to 32,767.

The twiddle of bin b at frame n is

- ``re = (w(n) * COS(theta_b(n)) + 2^14) >>> 15``
- ``im = -((w(n) * SIN(theta_b(n)) + 2^14) >>> 15)``

so that both lie in -32,767 to 32,767.

Bins
~~~~

Each bin is a complex accumulator of two 32-bit signed parts. For bin b of
pixel P, each sample adds the product

``p_re = (x_k * re_b(f+k) + 2^10) >>> 11``, ``p_im = (x_k * im_b(f+k) + 2^10) >>> 11``

A zero sample gives a zero product, and 4,096 frames of products cannot
overflow 32 bits. The accumulation starts from zero for a burst of frame group
0 and from the bin's stored value otherwise. The stored value of a bin is the
sum left by the last accepted burst of its pixel. A core reset leaves the bin
memories as they are. After power-up they hold no defined value until the
pixel's first accepted burst of frame group 0.

On the burst that holds frame ``SWEEP_FRAMES``-1 (frame group G-1), the bins
are emitted and the stored value becomes zero. Each emitted part is
``sat16(acc >>> OUT_SHIFT)``.

East word
~~~~~~~~~

The four pixels of a group finish in the same cycle, so one word carries the
whole group:

.. list-table::
   :header-rows: 1

   * - Bits of ``bin_data``
     - Content
   * - ``256j + 32b + 15 : 256j + 32b``
     - real part of bin b of pixel 4g+j
   * - ``256j + 32b + 31 : 256j + 32b + 16``
     - imaginary part of bin b of pixel 4g+j

``bin_pixel`` is g. ``bin_valid`` is high for exactly one cycle for each
accepted burst of frame group G-1.

Latency
~~~~~~~

The east word of a burst leaves exactly L = 11 cycles after the burst's fourth
cycle. If that cycle is sampled at the west port on rising edge t, the word is
on ``bin_*`` for sampling at edge t+11. L is fixed and never changes.

Saturation flag
~~~~~~~~~~~~~~~

In revision 1 ``smp_sat`` is ignored. In revision 2 a sample whose flag is set
changes nothing: its ``x_k`` is taken as 0 for every bin, so it adds nothing,
and the background update for it is held (``a_(k+1) = a_k``). The other samples
of the burst are processed as usual.

Registers
---------

The register port is request and acknowledge on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds
them until it samples ``reg_ack`` high. The block samples a request on edge t
when ``reg_ack`` is low, performs it on that edge, and drives ``reg_ack`` high
for the cycle after edge t, together with ``reg_rdata`` for a read. So a
request is served one cycle after it is first sampled, and at most every
second cycle. ``reg_rdata`` is zero in every cycle without ``reg_ack``. A
write's acknowledge carries zero, and ``CONTROL`` reads as zero. An unmapped
address reads as zero, ignores writes and is acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``STATUS``
     - R
     - see below
     - bit 0 ``READY``, bit 1 ``CONFIG_LOST``, bit 2 ``ARMED``,
       bit 3 ``APPLY_PENDING``, bit 8 ``BURST_ERROR``, bit 9 ``TABLE_MISS``,
       bit 10 ``SWEEP_ORDER``
   * - 0x01
     - ``CONTROL``
     - W
     - 0
     - bit 0: writing 1 requests an apply
   * - 0x02
     - ``SWEEP_FRAMES``
     - RW
     - 4096
     - bits 12:0, frames per sweep, a multiple of 4 from 4 to 4,096
   * - 0x03
     - ``BIN_FIRST``
     - RW
     - 0
     - bits 11:0, index b0 of bin 0
   * - 0x04
     - ``BG_SHIFT``
     - RW
     - 4
     - bits 3:0, background update shift
   * - 0x05
     - ``OUT_SHIFT``
     - RW
     - 8
     - bits 4:0, output scaling shift
   * - 0x08
     - ``PHASE_C0``
     - RW
     - 0
     - bits 31:0
   * - 0x09
     - ``PHASE_C1``
     - RW
     - 0x00100000
     - bits 31:0
   * - 0x0A
     - ``PHASE_C2``
     - RW
     - 0
     - bits 31:0, signed
   * - 0x0B
     - ``PHASE_C3``
     - RW
     - 0
     - bits 31:0, signed

Bits not listed read as zero and ignore writes. ``SWEEP_FRAMES`` keeps bits
12:2 and reads bits 1:0 as zero. A value of 0 or above 4,096 is taken as 4,096
by the core. The reset values give a linear sweep with phi(n) = n/4096 turn.

Registers 0x02 to 0x0B are staging registers. The core works from its own copy,
which only an apply loads.

``STATUS`` bits 0, 1, 2 and 8 to 10 are core flags, each synchronized to
``reg_clk`` on its own, so a read shows them two to three ``reg_clk`` cycles
late. After a core reset ``READY`` and ``ARMED`` are 0 and ``CONFIG_LOST`` is
1. ``BURST_ERROR``, ``TABLE_MISS`` and ``SWEEP_ORDER`` are sticky; a core reset
and each apply clear them. ``APPLY_PENDING`` is 1 from the write that requests
an apply until the handshake has ended, that is until one ``reg_clk`` cycle
after the port has seen the acknowledge return to low (see `Apply`_).

Apply
~~~~~

Writing 1 to ``CONTROL`` bit 0 raises a request to the core, which crosses by a
four-phase handshake on two-flop synchronizers. On seeing the request the core
turns not ready, drops any open window, and waits 16 cycles for its pipeline to
empty. The core sees the request on the third or fourth ``clk`` edge after the
``reg_clk`` edge that samples the write, and drops every window whose fourth
cycle is sampled at the west port on that edge or later. It then loads the
staging registers, clears the sticky error flags and ``CONFIG_LOST``,
disarms, and acknowledges. The twiddle engine then fills the group-0 table
and the table of group 1. After a core reset, the background memory is
cleared first, which takes 256 cycles. The core turns ready at most 2,048
``clk`` cycles after it loads the configuration. ``READY`` then shows in
``STATUS``.

The port lowers the request on the ``reg_clk`` edge at which it sees the
acknowledge, and the core lowers the acknowledge when it sees the request
fall. One ``reg_clk`` cycle after the port has seen the acknowledge fall, it
reads the core's ``CONFIG_LOST``. If the flag is clear, the apply ends and
``APPLY_PENDING`` falls. If it is set, a core reset has cut the handshake,
and the port raises the request again with the same frozen values. A core
reset clears the acknowledge and sets ``CONFIG_LOST`` on the same ``clk``
edge, so this holds also for a reset of 16 cycles that falls between two
``reg_clk`` edges.

From the write that requests an apply until ``APPLY_PENDING`` falls, the staging
registers are frozen: writes to 0x02 to 0x0B and further apply requests are
acknowledged and ignored. A register-port reset in that time leaves the
staging registers and the request as they are, and the handshake completes
when the core answers. So the core always loads the values that were in the
staging registers when the apply was requested. When the core is held in
reset, the request waits, and the core answers it after its reset ends,
unless a register-port reset cancels it first (see `Resets`_). After a core
reset the core answers a request only once the background memory is cleared,
256 ``clk`` cycles after the reset ends. By then the register port has seen
the reset end, which takes it at most three ``reg_clk`` cycles (30 ns at
100 MHz). A cancel that returns the staging registers to their reset values
therefore never meets a load. The rule holds for any ``reg_clk`` of 17.6 MHz
or more, because the 256 cycles last 256 x 0.6666 ns = 170.7 ns and three
``reg_clk`` cycles fit in that time from 3 / 170.7 ns = 17.6 MHz up.

Readiness
~~~~~~~~~

The core is ready when a configuration has been loaded since its last reset,
the engine has filled both tables, and the background memory has been cleared
since the reset. It turns not ready when it sees an apply request and when it
is reset.

Resets
------

Both resets are asserted asynchronously at the pins and pass through a
synchronizer of two flip-flops in their own clock domain. Every other flip-flop
resets synchronously. With ``test_mode`` high the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Resets
     - Port behaviour in reset
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the core: stream framing, arming, tables, engine, every partition, the
       core side of the apply handshake and the status flags
     - every window is dropped; ``bin_valid`` is low and ``bin_*`` zero
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the register port; the staging registers and the apply request unless
       an apply is pending
     - ``reg_ack`` stays low and requests are not served

At power-up both resets must be asserted, and ``rst_n`` must be released no
earlier than ``reg_rst_n``. The core then never samples the register port's
apply request before the register-port reset has cleared it.

A reset of one domain alone leaves the other running. After a core reset
alone, the staging registers still hold their values, the core shows
``CONFIG_LOST`` and is not ready until the next apply completes, and the
background memory is cleared. An apply that was pending when the core reset
started is answered after the reset ends, with the values frozen when it was
requested. If the reset starts in the last cycles of the handshake, after the
core has lowered its acknowledge, the apply may instead end with
``CONFIG_LOST`` set, as after a reset that follows the apply, and you apply
again. After a register-port reset alone the core keeps its configuration
and goes on processing; only the staging registers return to their reset
values, unless an apply was pending.

A register-port reset that meets a pending apply keeps the staging registers
for the whole length of the reset, even when the handshake ends before the
reset does. If the register-port reset comes while the register port sees the
core in reset, the pending apply is cancelled and the staging registers return
to their reset values, so that a power-up state that looks like a pending
apply never survives. The cancel applies in any cycle of the register-port
reset in which the port sees the core in reset, also when the core's reset
starts during it. The port sees the core's reset through a two-flop
synchronizer on its own flag: from two or three ``reg_clk`` cycles after the
core's reset starts until two or three cycles after it ends. A core reset
shorter than one ``reg_clk`` cycle may go unseen, and a register-port reset
then keeps the pending apply. A register-port reset that starts within those
few cycles of either end finds one state or the other, and the outcome is
whole either way: the apply is cancelled and the core stays not ready with
``CONFIG_LOST``, or it completes with the frozen values.

If a reset pin is first sampled low on edge t of its clock, the logic is in
reset from edge t+2: the register port still serves a request sampled on
edge t+1, and east words due up to ``clk`` edge t+3 still leave.

If ``reg_rst_n`` is first sampled high on ``reg_clk`` edge t, the port serves a
request sampled on edge t+2 or later. If ``rst_n`` is first sampled high on
``clk`` edge t, the core answers an apply request from edge t+260 on, once the
background memory is cleared; bursts are dropped until it is ready and
armed.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a staging write or apply request while an apply is pending
     - acknowledged and ignored
   * - a register-port reset while an apply is pending
     - the staging registers and the request hold and the handshake
       completes; if the core is in reset, the apply is cancelled and the
       staging registers return to their reset values
   * - a core reset during the handshake
     - the core answers the request again after its reset, with the same
       frozen values; a reset that starts after the core has lowered its
       acknowledge may end the apply with ``CONFIG_LOST`` set instead
   * - a ``STATUS`` read while a core flag changes
     - either value; the order is free
   * - a burst of a pixel before the write-back of its previous burst
     - the burst sees the previous burst's bins and average, as if written
   * - an apply request while a window is open
     - the window is dropped without a status bit
   * - a background read and a pending write-back of the same macro
     - the read goes first and the write-back follows in the next free cycle;
       not visible at the ports
