depth_partition-04 and -05: routing and the extracted timing
============================================================

Run depth_partition-04 routed the partition from the tree of run -03. Global
routing met setup after repair (+17.0 ps, hold +19.9 ps at SS and +10.4 ps at
FF), and detailed routing finished with no violation. The final report,
after extraction, then showed setup at +60.4 ps and hold misses on input
paths:

.. code-block:: text

   worst hold slack at FF -17.8
   dl_twiddle[128] (in) -> input2113/Y (BUFx2) -> u_entry.fw_twiddle[128]$_DFF_P_/D
    62.4  clock network delay (propagated), input external delay counted from it
    77.5  clock network delay at the capturing flop

The timer had seen no wire at all. The place-and-route tool keeps an
extraction away from timing until it is read back as SPEF, and the port delays
had been taken from the registers' mean clock arrival when the constraints were
read, before any parasitics existed. The stages now read the constraints again
after every estimate or extraction, and ``extract_stage`` writes the SPEF of
the stage and reads it for each corner. Run depth_partition-05 also adds a
repair round on the extracted routes, whose changed nets are routed again in
the same session.

Run depth_partition-05 passed the layout and timing checks of sign-off but one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_entry.fw_twiddle[187]$_DFF_P_/D 0.3283 ns (at most 0.32),
         input2178/Y 0.3266 ns (at most 0.32)

No repair of slew or load had run since placement. ``repair_design`` now runs
before each timing repair on the global and the extracted routes (run
depth_partition-06).

.. list-table::
   :header-rows: 1

   * - Figure
     - depth_partition-04
     - depth_partition-05
   * - Setup at global route, before / after repair
     - -54.9 / +17.0 ps
     - -13.6 / +14.6 ps
   * - Setup / hold SS / hold FF, flow's final report
     - +60.4 / -21.3 / -17.8 ps (no wires)
     - +22.9 / +28.8 / +13.4 ps
   * - Sign-off setup / hold
     - not run
     - +27.8 / +12.9 ps
   * - Router violations
     - 0
     - 0

Global routing reported 959 (run -04) and 920 (run -05) tracks over the
capacity left after the 25% layer adjustment, with no gcell edge short of real
tracks. The tightest area is at x = 29 um, where the entry logic meets the
background memory.
