Three lost sequences at the top and the memories' flat derate
=============================================================

Release 1.4 lost data at its ports in three legal sequences, in both
revisions, and its flat timing derated the memories by 5% where the
specification asks for 10%. All three causes lie in the top's RTL
(``stream_input`` and ``register_block``); the partition and the revision-2
ECO are untouched. The mend is commit ``bf36cb4``, the bench cases that
show it are ``b914f47`` and ``57f0ced``, the own check of the handshake is
``6237673`` and the flat derate ``a862015``.

First sweep after an apply
--------------------------

``prev_start`` was cleared only by the core reset. An apply disarms the
core, but ``prev_start`` kept the start tag of the last window before the
apply, so a sweep whose first window came after the apply opened no sweep
when that tag was high, and the core stayed disarmed for the whole sweep
with no status bit. The load of a configuration now clears ``prev_start``
as the core reset does. A readout that runs on through the apply still
raises no ``SWEEP_ORDER`` when ``READY`` comes inside frame group 0,
because the windows between the load and ``READY`` set ``prev_start``
again.

The bench section "first sweep after the apply" of run ``apply`` (run
``rearm`` in ``b914f47``) sends 32 one-group bursts with the start tag,
applies a 16-frame sweep and sends an 8-pixel sweep. On the RTL before the
mend:

.. code-block:: text

   BENCH FAIL at 4370000 ps: line 3295: east word of pixel group 0 expected, bin_valid low

A copy of the RTL that cleared ``prev_start`` while the core is not ready
instead of at the load fails the section in which ``READY`` comes inside
frame group 0, with ``STATUS`` 0x401 (``SWEEP_ORDER`` set).

Apply cut by a core reset
-------------------------

The register port dropped its request when it saw the acknowledge and
ended the apply when the acknowledge fell. A core reset after the port had
seen the acknowledge cleared the acknowledge and the loaded configuration,
and the port ended the apply as after a normal handshake. The port's view
of the core's reset (a two-flop synchronizer on ``core_in_reset``) misses a
16-cycle reset below about 94 MHz, so it could not serve as the cue. The
core's reset clears the acknowledge and sets ``CONFIG_LOST`` on the same
``clk`` edge, and ``CONFIG_LOST`` holds until the next load. The port now
waits one ``reg_clk`` cycle after it has seen the acknowledge fall and
raises the request again when it sees ``CONFIG_LOST``, with the staging
registers still frozen. ``APPLY_PENDING`` ends one ``reg_clk`` cycle later
than before. A reset that starts after the core has lowered its acknowledge
may still end the apply with ``CONFIG_LOST``, which is whole.

The bench section "core reset swept over the apply handshake" (run
``apply_reset`` in ``b914f47``) lowers ``rst_n`` for 16 cycles at 55 points
from the write to line 76 and polls for ``READY`` with no second write. On
the RTL before the mend the apply is lost for the resets from line 50 on:

.. code-block:: text

   BENCH FAIL at 41730000 ps: address 00 never showed 00000001 under mask 00000009, last 00000002

The testbench's ``reg_clk`` is fixed at 100 MHz, so the own check
``make apply-reset-sweep`` runs a bench of the register block and the core
control at four ``reg_clk`` periods, with the twiddle fill stood in by a
fixed delay. It sweeps the reset from before the write to three ``reg_clk``
cycles past the end of an undisturbed apply, in steps of a third of a
``clk`` period, for 16, 17, 40 and 300 cycles. A reset that starts before
the core lowers its acknowledge must leave the apply answered again with
the frozen values.

.. list-table::
   :header-rows: 1

   * - ``reg_clk``
     - Trials
     - Before the mend: lost
     - After: answered again
     - After: ended with ``CONFIG_LOST``
     - After: lost
   * - 10 ns
     - 1,662
     - 298
     - 826
     - 836
     - 0
   * - 23.3 ns
     - 3,816
     - 656
     - 1,588
     - 2,228
     - 0
   * - 30 ns
     - 4,902
     - 835
     - 2,041
     - 2,861
     - 0
   * - 56.8 ns
     - 9,243
     - 1,562
     - 3,849
     - 5,394
     - 0

A trial that ends with ``CONFIG_LOST`` is one whose reset started after
the core had lowered its acknowledge. At 56.8 ns, 6,366 of the trials had
a reset that the port's view of the core's reset never saw. The bench
itself fails on a copy of the mended RTL that watches ``core_reset_seen``
in place of ``CONFIG_LOST``, at 10 ns as at 56.8 ns.

Framing after a cut burst
-------------------------

A window opened on any valid cycle while none was open. After a core reset
in a full-rate stream the first valid cycle could be the second, third or
fourth of a burst, and every later window kept that offset and failed the
first-cycle check until an idle cycle came in the right place. A window now
opens only on a valid cycle whose ``smp_frame`` is a multiple of 4. A valid
cycle outside a window opens nothing and sets ``BURST_ERROR`` when the core
is ready and armed, as the first-cycle check did for it before.

Run ``reframe`` cuts a sequential full-rate readout with a 16-cycle core
reset released in each of the four cycles of a burst, applies and polls for
``READY`` while the readout runs, and requires every word after the
readiness bound. It ends with short bursts of 3, 2 and 1 cycles in a
full-rate readout, each of which may cost only itself and the next burst.
On the RTL before the mend, phases 0, 1 and 3 fail and phase 2 passes:

.. code-block:: text

   BENCH FAIL at 2748000 ps: line 2594: east word of pixel group 121 expected, bin_valid low

Run ``reset`` also changed: its full sweep after the first apply was
dropped by the first defect, and the reference model had expected that, so
its case now holds 2,172 east words in place of 1,087.

Flat derate of the memories
---------------------------

The flat timing of both levels read only the top's constraints, which hold
no memory, so each of the 136 memories was timed at 5%. The flat session
now derates their delay arcs by 0.90 and 1.10, as the partition's
constraints do, and fails unless it finds 136 memories. On the first top
layout of the mended RTL, in ``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 5% on the memories
     - 10% on the memories
   * - paths out of the memories, setup at SS
     - +254.3 ps
     - +243.4 ps
   * - paths out of the memories, hold at SS
     - +189.8 ps
     - +178.9 ps
   * - paths out of the memories, setup at FF
     - +335.1 ps
     - +324.2 ps
   * - paths into the memories, setup at SS
     - +41.4 ps
     - +41.4 ps
   * - worst setup at SS, hold at FF
     - +18.9 ps, +12.7 ps
     - +18.9 ps, +12.7 ps

No worst path of the block passes a memory, so the worst slacks stay. The
paths into the memories end at their setup and hold checks, which the
partition's constraints do not derate either.

Not checked
-----------

- The testbench's ``reg_clk`` is fixed at 100 MHz. Other frequencies are
  covered by the own check's partial bench only, whose twiddle fill is a
  fixed delay.
- The section of run ``apply`` that sweeps the core reset keeps to line 76,
  which is before the core can end the handshake at the testbench's
  ``reg_clk`` phase of seed 1. Later resets are swept by run ``handshake``,
  which applies again after a lost apply.
- In run ``reframe`` the words between ``READY`` and the readiness bound
  are not compared, and after each reset the background of every pixel is
  unknown to the model, so later words are checked for presence and pixel
  group only.
