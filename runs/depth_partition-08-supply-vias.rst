depth_partition-08: supply vias at the memories, and the abstract's pin shapes
==============================================================================

The top's second sign-off (kilim_dpu-06) found two DRC rules broken inside
the partitions, in windows that the partition's own runs had not drawn. A
scan of the partition's GDS (KLayout, merged M4, by hand) showed the causes:

- 2,244 M4 shapes 0.216 x 0.096 um, four widths high (M4.W.3): the pads of
  the vias from the wide M5 straps to the memories' 0.096 um supply bars.
  The grid generator draws the whole crossing as the via's lower pad, and
  the memories' own layout is empty, so nothing merges with it.
- 24 pairs of M4 shapes 37 nm apart end to end (M4.S.2 asks for 40 nm):
  the end of the router's wire on a memory's edge pin, and the pad of a via
  from a narrow M5 strap to the end of the bar beside it, 84 nm from the
  memory's edge.

The grid stage now gives the wide straps' bar vias one row of cuts and an
M4 pad three widths high, inside the bar, and removes the 176 M4 to M5
supply vias within 0.15 um of a memory's side edge. A first try kept those
vias and put routing obstructions 40 nm beyond their pads instead; the
router then left 26 violations at the same wire ends, which are fixed by
the memories' pins, so it was dropped.

The same run writes the abstract with each signal pin holding the
partition's wire that overlaps it (1,132 shapes on 1,132 pins), for the
end-of-line keep-out markers of kilim_dpu-06; the top's runs judge that.

Results, from ``make partition-views`` and the full sign-off run
(``signoff run signoff/depth_partition.toml -j 8``):

.. code-block:: text

   flow: via via4_5_216_96_2_1_250_58 now has one row of cuts and a M4 pad 72 high
   flow: removed 176 M4 to M5 supply vias beside the macros' edges
   flow: 0 router violations
   flow: final worst setup slack 15.7 ps, total 0.0 ps
   flow: final worst hold slack at FF 13.0 ps
   flow: final gate passed (routes, supplies, constraints, slack)
   PASS  ir           2 of 2 items passed, 535 s
         drop/VDD 0.46614 % (at most 0.8), at a bin memory
         drop/VSS 0.43014 % (at most 0.8), at a bin memory
   PASS  drc          3 of 3 items passed, 555 s
   SIGNOFF PASS depth_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

The same GDS scan afterwards finds no M4 shape of an even multiple of the
width in height and no M4 gap under 40 nm. The ``drc`` check alone, with
``--seed 2``, ``--seed 3`` and ``--seed 4``, drew other sets of 36 of the
152 windows, and each passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - depth_partition-07
     - depth_partition-08
   * - Setup at SS (sign-off)
     - +26.9 ps
     - +26.9 ps
   * - Hold at FF (sign-off)
     - +12.5 ps
     - +12.5 ps
   * - Drop VDD / VSS (sign-off)
     - 0.43% / 0.38%
     - 0.47% / 0.43%
   * - Power (sign-off, bench workload)
     - not recorded here
     - 179.8 mW

Once the partition's own bench (``tb/depth_partition_tb.sv``) had joined
its sign-off configuration as an ``[[extra_bench]]``, the full run was
made again, alone (``signoff run signoff/depth_partition.toml -j 12``):
``SIGNOFF PASS depth_partition: 29 passed``, with mutants 7, 28 and 93
left (see ``runs/mutants.rst``). An earlier attempt at that run shared its
report folder with a second full run that a dry run of ``make signoff``
had started by mistake (the recipe holds ``$(MAKE)``, which make runs even
with ``-n``); both were set aside.
