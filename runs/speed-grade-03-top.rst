speed-grade-03: the top at 1.5 GHz
==================================

The top was laid out again on the retimed partition (run record
speed-grade-02, attempt 5) and its retimed twiddle engine. Four runs of the
top flow decided something. The figures come from the flow's own reports
(``build/kilim_dpu/logs``), and the cross-level skew and flat timing from
``make targets`` and ``make flat-timing`` in the working build.

Scan chains
-----------

The retiming adds 50 flip-flops to each partition (32 memory enables, 32
background words less 15 base registers, the strap copy) and 115 to the top,
so each partition chain holds 902 or 903 flip-flops. The stitching sized the
segments as release 1.2 does, to the balanced length of 1,002, and then
stopped on its old bound::

   scan: longest clk chain holds 1002 flops
   Error: scan_stitch.tcl, 320 scan: a clk chain holds 1002 flops, more than 1000

The stitching now holds every ``clk`` chain within 1% of the mean instead:
chains 0 to 31 hold 1,002 flip-flops (a partition chain and a segment of 99
or 100), chains 32 to 34 hold 999 to 1,000, and chain 35 holds 214 on
``reg_clk``.

Power grid
----------

The first routed top left 16 router markers, all V6 cut spacing on VSS at
the partitions' top edges in the east column (x = 520.45 um, y = 77.06 and
244.46 um)::

   violation type: Cut Spacing
       srcs: net:VSS
       bbox = (520.4520, 77.0600) - (520.4530, 77.0920) on Layer V6

The grid generator had put two one-column M6-M7 vias (0.033 and 0.034 um
wide) inside the footprint of a 0.333 um via of the same net, on another cut
grid, where an M7 strap ends over the edge of a partition's M6 supply pin.
Release 1.3's grid had no via there, and its generator reported one strap
lengthened where this run's reported none. The grid stage now removes any M6-M7 via that lies inside
a wider via of its net, and the top routes with no marker.

Clock balance
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Top's tree bound
     - Offset target
     - Top's registers (ps)
     - Partitions' registers (ps)
     - Cross-level skew
   * - 1
     - 30 ps
     - +2.5 ps
     - 399.4 to 420.2
     - 404.2 to 430.3
     - 30.9 ps, fails
   * - 2
     - 15 ps
     - +2.5 ps
     - 386.0 to 400.5
     - about 12 ps after the top's mean
     - route stopped, then no trunk move possible
   * - 3
     - 30 ps
     - -5.0 ps
     - 399.4 to 420.2
     - 394.7 to 420.4
     - 25.7 ps, passes

In run 1 the partition's own tree is tight (its branches about 16 ps apart on
the extracted routes) but the partitions' registers spread over 26.1 ps in the
flat timing, with their mean 3.2 ps before the middle of that spread, while
the top's spread over 20.8 ps with its mean 1.1 ps after its middle. The
trunk balance put the partitions' mean 3.2 ps after the top's, so the late
end of the partitions set the skew. In run 2 the top's tree was built under
a bound of 15 ps. Its registers came out 15 ps earlier than the estimate had
them once routed, the trunks' drivers no longer shared an input net, and
the route stage stopped in the balance. With the move skipped, no sizing of
the trunk and channel buffers could bring the partitions within 12 ps of the
top's mean. Run 3 keeps the bound of 30 ps and aims the partitions' mean
5 ps before the top's, so that the middles of the two spreads meet. The
skew is 25.7 ps against the project's bound of 30 ps, where the plan had
20 ps. The partition's part of it, which the plan put down to its own
spread of 378.4 to 408.2 ps in release 1.3, is now set by the eight
partitions' pins (203.4 to 206.4 ps from the top's root) and the trees
inside them.

Timing
------

Run 3, at SS with OCV and uncertainty, in the flow's timer on the extracted
routes: setup +26.0 ps, hold +13.8 ps at FF. Flat timing of both levels:
setup +18.9 ps in ``func`` at SS, hold +12.7 ps at FF, and both pass in
``scan_shift``. The revision-2 ECO on the same partition adds 109 cells,
moves none, and ends at +3.9 ps setup and +10.5 ps hold in the flow's timer.
Sign-off's runs of this layout are those of the release run (run record
*Release 1.4: the release run*).
