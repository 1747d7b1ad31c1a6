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
       starts from zero
   * - 28 (partition)
     - ``copy_valid`` inverted in a clock-gate enable (lane 2)
     - not seen at the ports: the gate closes wrongly only after a
       one-cycle burst, which the top never sends; otherwise the stages stay
       clocked while idle, which costs power only
   * - 93 (partition)
     - a memory's read enable ignores the pixel's top bit (lane 3)
     - not seen at the ports: the extra reads are never used, because every
       use of a memory's output follows a read of that memory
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
       burst's pixel one cycle earlier
   * - 101 (top run)
     - ``mul_partial_valid`` stuck at 1 in the twiddle engine
     - not traced in simulation. Read from the RTL: where the stuck valid
       enables the accumulator, the extra updates add partial products of a
       fully shifted operand (zero) before the first step and shift the
       sum only after ``mul_done``, when the product has been taken, so no
       table entry should change; this is a reading, not a check

The partition's list is the same in its sign-off runs of depth_partition-07
and depth_partition-08; with the partition's own bench, a run with
``--only lock,design,bench,coverage,mutants`` leaves 7, 28 and 93. The top's list is from its full run of
kilim_dpu-07 (all mutants 100% caught, control logic 80%, 16 of 20); an
earlier top-level run with ``--only lock,design,bench,mutants,coverage``
gave the same figures.
