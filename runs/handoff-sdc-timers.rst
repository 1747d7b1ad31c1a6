Hand-off SDC check: the router's timer against sign-off's
=========================================================

Release 1.3's hand-off SDC check times each level's hand-off netlist, SPEF
and SDC in the router's timer and compares the worst setup and hold slack
with sign-off's. Five cases missed the 1 ps tolerance by 1.5 to 2.9 ps,
while the endpoint check, which reads the same files in sign-off's timer,
gave sign-off's worst slacks. Both sessions were rebuilt by hand on the
release run's build, with the commands of ``make handoff-sdc-check`` and
``make handoff-sdc-endpoints`` and the release's hand-off files, and the
worst path of each missing case was reported in both timers with
``report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 3``.
The rebuilt check session gave the release logs' figures to the last digit
in all 16 cases.

Cause
-----

Where one net drives two input pins of a cell, the router's timer treats
the two as switching together and adds delay to the arc. Sign-off's timer
reads the Liberty table alone. Each
missing case has its worst path in the router's timer through such a cell,
and the same path in sign-off's timer has slack to spare. The first point
where the two paths part is the output of that cell. Slews, parasitics,
derates and clock latencies agree within 0.1 ps up to it.

In the partition's func cases the cell is ``_27357_`` (``AO332x1_ASAP7_75t_L``),
which drives the background memory's ``addr_in[4]``. Its ``A2`` and ``A3``
both take ``net893``:

.. code-block:: text

   AO332x1_ASAP7_75t_L _27357_ (.A1(net7561), .A2(net893), .A3(net893), .B1(net8040), ...

Both timers read the same table for the rising arc from ``A2`` (the
``cell_rise`` table of ``AO332x1_ASAP7_75t_L`` in the kit's SS LVT AO
library), 70.24 against 70.26 ps on its first when-condition at an
effective load of 6.08 fF. Every when-condition of that arc holds ``A3`` at
1, so the table times ``A2`` switching alone. The router's timer then adds
4.8 to 5.0 ps on each when-condition, and the cell's delay on the path
grows from 74.04 to 79.06 ps. At func SS the path reads as follows, the
router's timer first:

.. code-block:: text

     5    2.750   32.825   20.523  738.549 ^ rebuffer893/Y (INVx1_ASAP7_75t_SL)
                  32.827    0.147  738.695 ^ _27357_/A2 (AO332x1_ASAP7_75t_L)
     1    6.244   85.333   79.058  817.754 ^ _27357_/Y (AO332x1_ASAP7_75t_L)
                  64.258    1.857  819.611 ^ u_background.u_background_ram.u_macro/addr_in[4] (fakeram7_256x32)
                                    21.427   slack (MET)

     5    2.750   32.830   20.520  738.553 ^ rebuffer893/Y (INVx1_ASAP7_75t_SL)
                  32.831    0.147  738.699 ^ _27357_/A2 (AO332x1_ASAP7_75t_L)
     1    6.244   84.214   74.059  812.758 ^ _27357_/Y (AO332x1_ASAP7_75t_L)
                  63.243    1.857  814.615 ^ u_background.u_background_ram.u_macro/addr_in[4] (fakeram7_256x32)
                                    26.516   slack (MET)

Sign-off's worst path runs from the same inverter through ``_27373_/A1``
into ``addr_in[7]``. That pin has no twin on the cell, and both timers read
it alike (23.954 against 24.040 ps). At FF the same arc reads 41.000 ps
against 38.140 ps in revision 1 and 41.204 against 38.344 ps in revision 2,
so ``addr_in[4]`` again sets the router's worst slack.

In the top's scan_shift FF cases the router's worst path runs from
``rst_n`` into ``u_row_entry.dl_valid[1]``, through two cells whose pins
share a net. ``_28225_`` (``AO33x2_ASAP7_75t_SL``) takes ``net4989`` on
``A1`` and ``B1``, and ``_28226_`` (``AO32x2_ASAP7_75t_SL``) takes
``_12227_`` on ``A3`` and ``B2``. Each falling arc reads about 2.6 ps slower
in the router's timer:

.. code-block:: text

                  12.666    2.559 4403.433 v _28225_/B1 (AO33x2_ASAP7_75t_SL)
     3    1.893   12.397   25.771 4429.204 v _28225_/Y (AO33x2_ASAP7_75t_SL)
                  12.403    0.147 4429.351 v _28226_/B2 (AO32x2_ASAP7_75t_SL)
     1    2.507   13.738   25.658 4455.009 v _28226_/Y (AO32x2_ASAP7_75t_SL)
                                  5639.089   slack (MET)

                  12.672    2.560 4403.434 v _28225_/B1 (AO33x2_ASAP7_75t_SL)
     3    1.893   12.386   23.139 4426.573 v _28225_/Y (AO33x2_ASAP7_75t_SL)
                  12.392    0.147 4426.721 v _28226_/B2 (AO32x2_ASAP7_75t_SL)
     1    2.507   12.911   23.073 4449.793 v _28226_/Y (AO32x2_ASAP7_75t_SL)
                                  5644.466   slack (MET)

Sign-off's worst path goes into ``u_bin_collector.local_reset``, which the
router's timer reads at 5641.999 ps against 5641.972 ps.

Fix
---

A setting of the router's timer turns the model of inputs that switch
together off, so that each arc is timed from its own input alone, as in
sign-off's timer. It is the tool's own command, so it stands in the tool
layer beside the check's command line (``CHECK_TIMER_SETTINGS``), and the
check's script sources it once the netlist is linked. The figures below come from the check's script
with the setting added after the netlist is linked, run exactly as the make
rule runs it. Sourced at the script's start instead, it gave the same
figures on the top's scan_shift FF case. Sourcing a
missing settings file stops the session with an error, so such a case
fails. With the setting, every case of the check agrees with sign-off within
0.161 ps on setup and 0.103 ps on hold, and the five rows in
``signoff/pending`` are no longer needed. Hold does not move in any case.

.. list-table:: Worst setup slack (ps)
   :header-rows: 1

   * - Case
     - Sign-off
     - Check as released
     - Difference
     - Check with the setting
     - Difference
   * - ``depth_partition`` func SS
     - 24.040
     - 21.427
     - -2.613
     - 23.954
     - -0.086
   * - ``depth_partition`` func FF
     - 164.561
     - 163.068
     - -1.493
     - 164.475
     - -0.086
   * - ``depth_partition_rev2`` func FF
     - 163.608
     - 161.877
     - -1.731
     - 163.595
     - -0.013
   * - ``kilim_dpu`` scan_shift FF
     - 5641.972
     - 5639.088
     - -2.884
     - 5642.000
     - +0.028
   * - ``kilim_dpu_rev2`` scan_shift FF
     - 5641.972
     - 5639.088
     - -2.884
     - 5642.000
     - +0.028

Three more cases move closer with the setting and passed before it:
``kilim_dpu`` and ``kilim_dpu_rev2`` scan_shift SS (-0.291 to -0.080 ps) and
``depth_partition_rev2`` func SS (-0.493 to -0.037 ps). The check leaves TT
out, for a partition path that the router's timer read off there. As
released the partition's func TT reads -2.001 ps (revision 2 -2.294 ps), and
with the setting -0.049 ps (-0.043 ps). All eight TT cases then agree within
0.153 ps, so TT can join the check.

The check's edited case (``fw_twiddle[53]`` with 50 ps more output budget,
func SS) fails with the setting, at 22.636 ps (-1.404 ps) on the edited
port's own path. Without the setting it failed on the ``addr_in[4]`` path at
21.427 ps, the same miss as the unedited file, so it failed there without
showing that the edit was caught.

Not checked
-----------

The setting was tried only in the hand-off SDC check's session. The timing
view check runs in the router's timer too and was not rerun with it, and
the flow's own repairs and reports still time with the model on. Two small
differences remain and were not traced. The partition's hold at SS reads
0.103 ps higher in the router's timer, on the wire from ``input2174`` to
``u_entry.fw_twiddle[172]`` (20.98 fF, 106 ps slew). At each clock port the
router's timer gives part of the port's drive delay as wire delay (7.651 and
2.233 ps against 9.892 and 0 ps at ``clk``), with the same total within
0.01 ps. The sessions were run on the release 1.3 build only, not on a
build at the 1.5 GHz period.
