Mutants that survive the bench
==============================

The sign-off command's ``mutants`` check passes at both levels, but it names
the mutants that the bench does not kill. Each was applied by hand to a
copy of the RTL, with a lane index so that it hits only the named lane, and
every bench run was repeated on it. Memory writes and reads and the
partition's outputs were traced on the real and the mutated RTL and
compared.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 20 (partition)
     - ``round_drop`` stuck at 1 in ``!round_drop`` (``match_round``, lane 1)
     - killed by the stronger ``order`` run, which now emits pixel groups
       whose bursts follow their own pixel back to back:
       ``BENCH FAIL ... bin_data of pixel 2044 bin 2 real part expected -1157 got -966``
   * - 7 (partition)
     - reset value of ``product_valid`` inverted (lane 3)
     - not seen at the ports: ``bin_output`` takes its valid from lane 0
       only, and the one extra write lands in a bin that the next sweep
       starts from zero. Killed in every run by the internal checks (see
       below) at the first reset, and by the write check wherever the reset
       follows traffic (apply, handshake and reset runs):
       ``BENCH FAIL at 3000 ps: partition 0 lane 3: u_pipe_gate enable 1
       while the copy, product and round stages are idle`` and
       ``BENCH FAIL at 5848000 ps: partition 0 lane 3: memory 1 written at
       address 68 after a reset, before any window``
   * - 28 (partition)
     - ``copy_valid`` inverted in a clock-gate enable (lane 2)
     - not seen at the ports: the gate closes wrongly only after a
       one-cycle burst, which the top never sends; otherwise the stages stay
       clocked while idle, which costs power only. Killed in every run by
       the internal checks:
       ``BENCH FAIL at 3000 ps: partition 0 lane 2: u_pipe_gate enable 1
       while the copy, product and round stages are idle``
   * - 93 (partition)
     - a memory's read enable ignores the pixel's top bit (lane 3)
     - not seen at the ports: the extra reads are never used, because every
       use of a memory's output follows a read of that memory. Killed by the
       internal checks in 7 of the 10 runs (the handshake, saturation and
       seed-2 random runs send no burst that reads memory 2 of lane 3):
       ``BENCH FAIL at 3053000 ps: partition 4 lane 3: memory 2 read at
       address 0 outside a first frame of a pixel it holds``
   * - 98 and 99 (partition)
     - reset values of ``fw_clear`` and ``fw_valid`` inverted
     - not seen at the top's ports: the clear starts a cycle early and ends
       by clearing address 0 again, and the spurious position-0 bursts only
       read. Killed since by the partition's own bench
       (``tb/depth_partition_tb.sv``, an ``[[extra_bench]]`` of the
       partition's sign-off configurations), which checks every ``fw_``
       output against the registered ``dl_`` inputs at every edge, through
       random reset pulses; with ``fw_valid`` reset to 1 it fails at the
       first reset edge (``BENCH FAIL ... fw_valid 1, expected 0``)
   * - 94, 103, 110 (top run)
     - the same ``fw_clear`` reset change, a read enable at positions 1 to
       3, and ``written_pixel`` loaded one cycle early (``if (finish)``
       inverted; numbered 109 in the earlier top run, the same change)
     - not seen at the ports, for the reasons above; 110 holds the same
       burst's pixel one cycle earlier. The internal checks kill 103 in 8 of
       the 10 runs (``BENCH FAIL at 3054000 ps: partition 4 lane 2: memory 1
       read at address 0 outside a first frame of a pixel it holds``), and
       leave 94 and 110, whose registers they do not watch
   * - 101 (top run)
     - ``mul_partial_valid`` stuck at 1 in the twiddle engine
     - survives the table check after every fill in every run, and is
       equivalent at the tables and the ports (see below)

Internal checks
---------------

Mutants 7, 28 and 93 change nothing at the ports, so the testbench holds
checks that watch every lane of every partition and the twiddle tables
directly. They reach inside ``dut``, which the sign-off testbench must not
do and which the flat gate-level and mutated netlists would not resolve, so
they are built only when ``KILIM_INTERNAL_CHECKS`` is defined. The
sign-off command does not define it. ``tests/run_bench.sh`` does, so
``make bench``, which the own checks, CI and ``make signoff`` run, builds
every bench run of both revisions with the checks. Its four-state runs are
built without them.

A window cycle sampled at the partition's ``dl_*`` pins on edge t, with
``dl_pixel[0]`` equal to ``side``, is in stage n of the latency table during
cycle t + n - 2. The checks hold the last eight such cycles of each
partition and judge each lane as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Allowed only
   * - ``u_pipe_gate`` enable
     - in cycles t + 2 to t + 4, the edges into stages 5 to 7
   * - ``u_sum_gate`` enable
     - in cycle t + 5, the edge into stage 8
   * - bin memory read at macro m, address a
     - in cycles t + 2 to t + 4 after a first frame (k = 0) of a local pixel
       p with p[7] = m[0] and p[6:0] = a
   * - bin memory write at macro m, address a
     - in cycles t + 6 and t + 7 after a fourth frame (k = 3) without
       ``dl_drop`` of such a pixel
   * - any bin memory write
     - after the partition has taken a window since its last reset
   * - twiddle tables
     - after each ``fill_done``, every table written since the last load or
       core reset equals the formula of *Kilim-DPU interface*, section
       Twiddles, for the engine's loaded configuration

Each kind of lane fault is reported three times at most, so that a gate
that stays open cannot fill the error limit before a write fault shows.

Every run passes with the checks on the unmodified RTL, on revision 1 and
on the revision-2 RTL that the ECO patch gives, in Verilator. The workload
and reset runs also pass in the four-state simulator, where mutants 7
and 93 fail as in Verilator.

Mutant 110
----------

This is reasoning on ``depth_lane``, not a proof or a run. The lane loads
``written_pixel`` from ``sum_pixel`` at the edge that ends a cycle with
``finish`` high, and ``match_written`` reads it only in the next cycle,
while ``written_valid`` (``finish`` registered) is high. The mutant loads
it at every edge where ``finish`` is low instead, so in that cycle it holds
``sum_pixel`` as it stood one edge earlier, before the fourth position
reached the sum stage. ``sum_pixel`` changes only when a position enters
the stage, and a burst's four positions carry one pixel, so one edge
earlier it held the third position of the same burst and the two values
agree. They differ only where a fourth position enters the sum stage
straight after a different pixel, which no sequence of whole bursts gives.
A core reset that cuts a burst clears the stages' valid bits, and the
random reset runs of the bench did not reach a difference either. The
mutant is therefore taken as equivalent in the states that the bench
reaches; no check watches ``written_pixel``, and none was added.

Mutant 101
----------

The mutant lets the accumulator take ``mul_partial`` in the cycle before a
multiply's first step. That partial product is the previous ``mul_a`` times
the lowest digit of the previous ``mul_b``, which is zero after every
finished multiply, because every b operand fits its step count. It is
nonzero only after a multiply that a core reset or an apply cut, or from a
random start, and the first multiply after a load is always the square of
frame 0. The wrong square changes frame 0's phase only, and frame 0's
twiddles are zero in every configuration, because the Hann window is
w(0) = (32767 - COS(0)) >> 1 = 0.

To trace this, the reset run now cuts the table fill three times with a
core reset and then compares a full sweep. Two of the three cuts leave a
nonzero operand in ``mul_b``. After the second one the mutant's frame-0 square was
0xffa44d against 0 on the RTL, and still every table check passed. The
mutant is therefore equivalent at the tables and at the ports, and only a
check of the engine's internal registers, which the specification does not
define, could judge it.

Sign-off runs
-------------

Both runs used ``--only lock,design,bench,mutants -j 4``, with the bench
as committed. The internal checks are not built there, so the lists are
unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - Output folder
     - Survivors
     - Set aside by the sign-off's rule
   * - ``depth_partition``
     - ``build/signoff/bench-mutants-partition``
     - 7, 28, 93 (all 93.3%, control 85.0%)
     - 3, a background memory address bit
   * - ``kilim_dpu``
     - ``build/signoff/bench-mutants-top``
     - 94, 101, 103, 110
     - 28 and 91, a ``u_pipe_gate`` enable stuck at 1

.. list-table::
   :header-rows: 1

   * - Mutant
     - Sign-off before
     - Sign-off now
     - Internal build now
   * - 7
     - survived
     - survives
     - killed, 10 of 10 runs
   * - 28
     - survived
     - survives
     - killed, 10 of 10 runs
   * - 93
     - survived
     - survives
     - killed, 7 of 10 runs
   * - 101
     - survived
     - survives
     - survives, equivalent
   * - 103
     - survived
     - survives
     - killed, 8 of 10 runs

The top's mutants 28 and 91 are of the kind that the gate check judges, but
they were not applied by hand. The second half of partition mutant 28, a
gate that closes after a one-cycle burst, stays unchecked because no legal
input reaches it. The read and write windows are exact to the present
pipeline, so a retimed lane needs them moved with it.

Release 1.1
-----------

The memories' clock gates add RTL, so the command draws its mutants anew.
In the partition's runs of both revisions in the release run of
``90a02c5`` (and the same in the first release run and in the working run
at ``f000589``) the survivors are 3, 7, 29 and 93 (all 90.0%, control
95.0%, 85.0% by the design's own bench alone), with 4 set aside by rule.
7 and 93 are the mutants of the same names above. 29 is the change that
was numbered 28 above (``copy_valid`` inverted in ``in_valid ||
copy_valid``, lane 2), at the same line of unchanged RTL; it was not
applied by hand again, so its kill by the internal checks rests on the
earlier trace of 28.
The top's runs of both revisions keep 94, 101, 103 and 110, with 9, 28
and 91 set aside by rule.

Mutant 3 is new: ``scan_en`` inverted at the test enable of one memory's
read-clock gate (memory 2 of lane 3). In ``func`` that gate then passes
every edge, as the memory's clock did in release 1.0, and the memory still
reads only where its read enable is high, so its outputs, the partition's
ports and every memory's contents are unchanged; only the power differs. To
trace it, the test enable of every bin memory's read gate was inverted by
hand in a copy of the RTL at ``15c4007`` (a superset of the mutant, 16 gates
in place of one) and the ten bench runs of ``make bench`` were run on it,
internal checks built: all ten passed. The internal checks watch the
memories' enables, not their clock pins, and the bench is locked, so the
check that kills it stands outside the bench: ``make bench`` now also
builds ``tests/checks/memory_clock_check.sv``, which is bound into every
memory wrapper and counts, at every falling edge of the core clock, the
rising edges at each of the macro's clock pins against the rising edges
that found the memory's enable or ``scan_en`` high. Every run of both
revisions passes with it on the RTL as committed. On the same superset
mutation (the read gates' test enable inverted in ``bin_ram``, in a copy of
the RTL at ``90a02c5``), the workload run and the random run of seed 2
failed at the first clock edge::

   BENCH FAIL at core clock edge 1: kilim_dpu_tb.dut.u_partition0.g_lane[0].u_lane.g_memory[0].u_bin_ram.u_read_clock_check: 1 edges at the macro's clock pin, 0 allowed by its enable and scan_en

The check reports each memory clock on its own, so mutant 3's single gate
fails it the same way; the single-gate mutation itself was not applied by
hand. Sign-off's bench does not build the check, so the command's list
still names mutant 3.

The check also prints the share of core clock edges that reach the
macros. In the workload run of ``make bench`` at ``90a02c5`` with the check
(the whole run, configuration included): bin memories' read clocks 4.14%,
write clocks 5.52%, background memories 24.40%.

Earlier runs
------------

The partition's list is the same in its sign-off runs of depth_partition-07
and depth_partition-08; with the partition's own bench, a run with
``--only lock,design,bench,coverage,mutants`` leaves 7, 28 and 93. The top's list is from its full run of
kilim_dpu-07 (all mutants 100% caught, control logic 80%, 16 of 20); an
earlier top-level run with ``--only lock,design,bench,mutants,coverage``
gave the same figures.

Release 1.4
-----------

Release 1.4 retimes the background unit (the memory is read a cycle earlier
from the ``dl_`` ports into ``ram_word``), the bin memories' enables (now
registered inside ``bin_ram`` from requests a cycle ahead) and the twiddle
engine's multiplier. The partition's run used ``--only
lock,design,bench,mutants,coverage -j 4`` on the working tree at
``e1439d1``, with the bench as committed::

   PASS  mutants      2 of 2 items passed, 208 s
   SIGNOFF PARTIAL depth_partition (not signed off): 5 passed; not run: gatesim, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - All benches
     - Partition's own bench alone
   * - Mutants, all
     - 27 of 30 (90.0%), 1 set aside by rule
     - 90.0%
   * - Mutants, control
     - 18 of 20 (90.0%)
     - 80.0%
   * - Lines
     - 132 of 132 (100%)
     - 100%
   * - Branches
     - 32 of 32 (100%)
     - 96.9%

``coverage/uncovered.txt`` is empty. Mutant 4 (bit 5 of the background
memory's address inverted at the macro) is the one set aside.

A first run of the top in a tree without a top layout stopped at once,
because the top's configuration includes ``build/kilim_dpu/power_sources.toml``,
which its power grid stage writes::

   SIGNOFF ERROR: build/kilim_dpu/power_sources.toml: [Errno 2] No such file or directory

The top's run was then made in the working build at ``0ec9cdb`` (the RTL of
the release), with the same options::

   PASS  coverage     3 of 3 items passed, 72 s
   PASS  mutants      2 of 2 items passed, 593 s
   SIGNOFF PARTIAL kilim_dpu (not signed off): 5 passed; ...

The top's draw is new, so its numbers do not match release 1.3's. Its
survivors are 20, 28, 101 and 110 in the lanes' read requests, 94 in the
entry and 98 in the twiddle engine. Each of 20, 28, 101 and 110 was applied
by hand to every lane of a copy of the RTL, and every run of
``tests/run_bench.sh`` on each copy failed in the internal checks, which
find a memory read outside a first frame of a pixel that it holds (for
example ``partition 4 lane 0: memory 0 read at address 0 outside a first
frame of a pixel it holds``). Mutant 94 is the reset value of ``fw_clear``,
which the partition's own bench kills at the partition, as in release 1.3.

Mutant 98 holds ``mul_partial_valid`` at 1 as the condition of the
multiplier's accumulate, so that the accumulator and the low word shift on
after the last digit step. Every state reads the product in the cycle in
which ``mul_done`` rises, so the bench's twiddles stay right, but a state
that read it later would not. ``tests/checks/multiplier_hold_check.sv``, now
in the two-state build of ``tests/run_bench.sh``, fails a run when either
word changes at an edge with neither a start nor a valid digit product.
Every run of both revisions passes with it (15,523 idle edges checked in
the workload run), and on a copy of the RTL with mutant 98 applied the
``workload`` and ``order`` runs failed::

   BENCH FAIL at 493000 ps: multiplier hold check: the product changed while the multiplier was idle
   BENCH FAIL: multiplier hold check, failures: 5076

Survivors
~~~~~~~~~

Mutants 3, 7 and 29 were applied by hand to copies of the RTL, with a lane
parameter added so that each hits only the named lane (in every partition
of the top), and every run of ``tests/run_bench.sh`` was repeated on them.
Mutant 108 was applied as described below. Mutant 109 was not applied.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 3
     - ``scan_en`` inverted at the test enable of the read gate of memory 2,
       lane 3
     - killed in 10 of 10 runs by the memory clock check, now on the
       single gate itself:
       ``BENCH FAIL at core clock edge 1: ...g_lane[3].u_lane.g_memory[2].u_bin_ram.u_read_clock_check:
       1 edges at the macro's clock pin, 0 allowed by its enable and scan_en``
   * - 7
     - reset value of ``product_valid`` inverted (lane 3)
     - killed in 10 of 10 runs by the internal checks:
       ``BENCH FAIL at 2000 ps: partition 0 lane 3: u_pipe_gate enable 1
       while the copy, product and round stages are idle``
   * - 29
     - ``copy_valid`` inverted in ``in_valid || copy_valid`` (lane 2)
     - killed in 10 of 10 runs by the internal checks, with the message of
       mutant 7 for lane 2
   * - 108
     - ``!read_now`` stuck at 1 in ``clearing`` (background unit)
     - equivalent at the top by reasoning, see below. The new background
       clear check guards the premise and fails on the mutant once the top
       sends a window during the clear
   * - 109
     - ``if (finish)`` inverted for ``written_emit`` (lane 3)
     - equivalent in every state that the bench reaches, by the reasoning
       of mutant 110 above. ``written_emit`` then holds ``sum_emit`` of
       the burst's third position, and a burst's four positions carry
       one emit flag, that of the window's frame group

The retimed bin memory enables keep the names and timing that the internal
checks and the memory clock check read (``read_enable`` and
``write_enable`` inside ``bin_ram``), so both checks still judge the
memories' pins at the same edges.

Mutant 108
~~~~~~~~~~

This is reasoning on ``background_unit``, backed by the runs below. The
clear counter advances on ``clearing``, which the design holds low while a
first frame reads the memory (``read_now``) or a write-back is pending. The
mutant advances it on a read as well, so the address under the read is
skipped and keeps its average from before the reset. That changes the
partition's bins for the pixel, but only when a first frame of the
partition's own column reaches the ``dl_`` pins while ``fw_clear`` is
high. The top never does this, because it holds ``dl_clear`` high only
while the core is not ready and drops bursts until it is ready (*Kilim-DPU
interface*, section Resets). Pending write-backs are cleared by the same
reset that starts the clear. In the states that the top reaches the mutant
therefore equals the design, and no check at the top can kill it. The
partition's own bench drives windows through its clear but judges only the
``fw_`` outputs.

``tests/run_bench.sh`` now also builds
``tests/checks/background_clear_check.sv``, bound into every background
unit. While ``fw_clear`` is high it requires a zero write at every edge, to
consecutive addresses from 0, and at the end of each clear exactly 256
writes. A read or a write-back during the clear fails the run. Every run of
both revisions passes with it on the RTL as committed, which shows that no
window reached a partition during any clear of the bench. It was seen to
fail on three copies of the RTL.

.. list-table::
   :header-rows: 1

   * - Copy of the RTL
     - Workload run
   * - clear counter's end compared at 200 in place of 255 (the clear falls
       after 201 writes and rises again later in the count)
     - ``BENCH FAIL at core clock edge 433: kilim_dpu_tb.dut.u_partition0.u_background.u_clear_check:
       clear ended after 201 writes, expected 256``
   * - ``dl_clear`` held at 1 in the row entry
     - ``BENCH FAIL at core clock edge 2327: ...u_partition0.u_background.u_clear_check:
       read at address 0 while the clear runs``
   * - as above, with mutant 108 applied
     - as above, and
       ``BENCH FAIL at core clock edge 2352: ...u_partition0.u_background.u_clear_check:
       clear write at address 71, expected address 70``

The third row shows the check telling the mutant from the design once a
window does reach the clear. The copy with ``dl_clear`` held gives no such
line, because there the counter stalls for each read.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Sign-off now
     - Project's bench now
   * - 3
     - survives
     - killed, 10 of 10 runs (memory clock check)
   * - 7
     - survives
     - killed, 10 of 10 runs (internal checks)
   * - 29
     - survives
     - killed, 10 of 10 runs (internal checks)
   * - 108
     - survives
     - survives, equivalent at the top, premise checked
   * - 109
     - survives
     - survives, equivalent in the bench's states

The sign-off bench builds none of these checks, so its list stays as above.

The release run's draw, on the RTL of ``0ec9cdb`` with the strap register,
numbers the partition's survivors 3, 8, 30, 108 and 109. Its notes name
the same changes as 3, 7, 29, 108 and 109 above (8: the reset value of
``product_valid`` in lane 3; 30: ``copy_valid`` inverted in ``in_valid ||
copy_valid`` in lane 2). The top's survivors in that run are 20, 28, 94,
98, 101 and 110, as above (run record *Release 1.4: the release run*).

Release 1.4.1
-------------

The top's stream input and register block changed. In the sign-off runs of
the release-1.4.1 run of ``ae02f78`` (as in the stopped runs of ``c0b1e2d``
and ``27e7686`` before it) the command's draw gives the same survivors as
release 1.4's run: 3, 8, 30, 108 and 109 in the partition in both revisions, and 20,
28, 94, 98, 101 and 110 at the top, each the change named above. No
survivor lies in ``stream_input`` or ``register_block``, so the answers
above stand as they are (run record *Release 1.4.1: the release run*).
