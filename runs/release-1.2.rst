Release 1.2: the release run
============================

Release 1.2 balances the top's scan chains and hands off stand-alone
constraints and scan chain listings (run record kilim_dpu-10). Its release
run, of ``b07a4f3``, gave ``SIGNOFF PASS`` at every level of both
revisions, and every own check passed, the hand-off SDC check and the
scan-shift simulation from the listings among them.

Release run
-----------

Commit ``b07a4f3`` was cloned into a fresh folder beside the project's
others, with ``build/`` a link to an empty folder, and ``make signoff``
rebuilt every level from synthesis to GDS, the revision-2 ECO included,
ran the sign-off command once a configuration, one at a time and with
``--record``, then the own checks of both revisions, and then wrote the
hand-off and timed each of its SDC files against the runs. It started at
02:28:44 UTC and ended at 05:52:53 UTC (3 hours 24 minutes) with ``signoff: every
run passed``. Beside it ran, for 21 minutes at a lowered priority, a CI run
of ``c907ecd``, which passed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict line
     - Run, UTC
     - Longest check
   * - ``depth_partition``
     - ``SIGNOFF PASS depth_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
     - 02:35:41 to 02:46:45
     - 659 s (``gatesim``)
   * - ``kilim_dpu``
     - ``SIGNOFF PASS kilim_dpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
     - 02:46:49 to 04:01:17
     - 4467 s (``routing``)
   * - ``depth_partition_rev2``
     - ``SIGNOFF PASS depth_partition_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record``
     - 04:01:26 to 04:13:17
     - 700 s (``mutants``)
   * - ``kilim_dpu_rev2``
     - ``SIGNOFF PASS kilim_dpu_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record``
     - 04:13:22 to 05:28:51
     - 4528 s (``routing``)

No check failed. ``lock`` passed in every run (``0 of 41 locked files are
missing or changed``), and ``signoff/pending`` was empty. ``record`` wrote
each run's figures to ``runs/signoff.csv``. The partitions' rows repeat
release 1.1's, since their layouts are the same files byte for byte; the
tops' rows are new.

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 3350 s
   PASS  drc          3 of 3 items passed, 3360 s
           note: the deck ran on 368 of the die's 1836 windows; --seed draws others
   figures: ... wire_length_um=2.8231e+05 power_mw=551.69 period_ns=0.7407 setup_slack_ns=0.051978 hold_slack_ns=0.013425 ...
   SIGNOFF PASS kilim_dpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
~~~~~~~~~~

``make eco-equiv eco-top-same own-checks own-checks-rev2 targets-ir
top-ir-rev2``, as the release run ran them, all passed:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-equiv``
     - equivalent to the patched RTL (the checker's verdict ``EQUIVALENT``)
   * - ``eco-top-same``
     - the revision-2 top's layout is the revision-1 top's (same sha256)
   * - ``bench``
     - ten runs of each revision, with the checks inside the lanes and
       tables and the memory clock check
   * - ``equiv-partition``, ``equiv-top``
     - both layout netlists equivalent to the RTL
   * - ``scan-shift``, ``scan-shift-rev2``
     - lengths and parities from the scan chain listings; partition 4
       chains of 889 to 890 flip-flops (890 in revision 2); top 36 chains
       of 214 to 988 flip-flops, 1,020 cycles, in both revisions
   * - ``reset-xcheck``, ``reset-xcheck-rev2``
     - ``STATUS`` reads 0x2 after both resets, from all X; 600 core and 40
       register cycles checked
   * - ``flat-timing``
     - func: setup +23.4 ps at SS, hold +12.7 ps at FF; scan_shift: hold
       +35.8 ps at SS and +12.7 ps at FF
   * - ``targets``
     - utilization 62.0%, channels 10.01 to 10.07 um, SLVT 18.2% / 3.7% /
       16.4%, clock skew across the levels 26.3 ps (at most 30)
   * - ``boundary-cuts``, ``boundary-cuts-rev2``
     - no top cut too close to a partition cut on V1 to V6
   * - ``top-ir``, ``top-ir-rev2``, ``targets-ir``
     - top 0.84% VDD and 0.95% VSS; with the partition's own, 1.30% and
       1.50% (at most 3%)

Hand-off
~~~~~~~~

The last step of ``make signoff`` wrote the hand-off of both levels in both
revisions, with an SDC for each mode and corner and a scan chain listing,
and timed every SDC alone against the runs (``make handoff-sdc-check``):
16 of 16 cases passed, with no unconstrained endpoint and a largest
difference from sign-off's worst slack of 0.534 ps (the tops' func setup at
SS; table below). The listing of the hand-off was written while
``runs/signoff.csv`` held the run's new rows, so it names the commit "with
uncommitted changes"; that file is the only one that the run changed.
``runs/handoff-views.rst`` lists the 56 files with their sizes,
checksums and the runs that judged their databases.

Before and after
~~~~~~~~~~~~~~~~

The tables below are generated by ``scripts/release_compare.py`` from the
sign-off reports, final DEFs and scan chain listings of release 1.1's
release run (``90a02c5``) and this run (``b07a4f3``), and from this run's
hand-off SDC check::

   python3 scripts/release_compare.py --before RELEASE_1_1_BUILD --after build \
       --before-listings RELEASE_1_1_LISTINGS --after-listings build/checks/scan_listing \
       --handoff-check build/checks/handoff_sdc \
       --before-name "release 1.1 (90a02c5)" --after-name "release 1.2 (b07a4f3)" \
       --output runs/release-1.2-compare.rst

Release 1.1 wrote no scan chain listings, so its listings were traced from
that run's layout netlists with ``scripts/scan_listing.py``, as ``make
scan-listings`` traces them. The longest chain is the shift cycles of one
pattern, since a pattern's load overlaps the last one's unload. Cells leave
out physical-only cells (taps, fill and decap) and count the macros, and the
top's cells include its eight partitions.

.. include:: release-1.2-compare.rst

The scan wire along the chains, measured by ``scripts/scan_wire.tcl`` on
each stitched top, grew from 31,866 um to 41,574 um, and the routed wire of
the whole top, by sign-off's ``routing`` figures, from 272,748 um to
282,310 um. The top's setup slack fell from +88.4 ps to +52.0 ps on a path
inside the twiddle engine, which the new placement of the repair buffers
made slower; it stays above zero in both modes at every corner.

What was not checked
--------------------

- The top's DRC was judged on one draw of 368 of its 1,836 windows; no
  second draw was made for this release. The own check ``make
  boundary-cuts`` measured every top-to-partition cut pair on the whole
  die.
- The hand-off SDC check compares worst slacks only and does not run at TT
  (run record kilim_dpu-10).
- No simulation with back-annotated delays was run, and the scan capture
  cycle was not simulated.
