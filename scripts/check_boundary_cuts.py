# Cut spacing between the top's vias and its partitions' vias, over the whole die
#
# Sign-off's DRC runs the kit's deck on a sample of the die's windows. The one rule class that neither router can
# see is the spacing between a cut that the top's router draws and a cut inside a partition, since the partition's
# abstract gave the top no cuts until it held them near its edges. This check takes every cut of each layer from the
# merged top GDS, split into those drawn in the top and those inside the partitions, and measures the spacing between
# the two sets only, on the whole die, with the deck's values: V4 and V5 33 nm and V6 45 nm (Euclidean), and V1 to
# V3 18 nm (projection; the deck's 27 nm for unaligned cuts on those layers is not applied here).
#
# Run with klayout -zz -r scripts/check_boundary_cuts.py -rd gds=GDS -rd block=CELL. Prints one line a layer and
# CUTS PASS or CUTS FAIL; a missing layer or block cell is a failure.

import sys

import pya

RULES = [
    ("V1", 21, 18, "projection"),
    ("V2", 25, 18, "projection"),
    ("V3", 35, 18, "projection"),
    ("V4", 45, 33, "euclidian"),
    ("V5", 55, 33, "euclidian"),
    ("V6", 65, 45, "euclidian"),
]


def main():
    layout = pya.Layout()
    layout.read(gds)
    top = layout.top_cell()
    if layout.cell(block) is None:
        print(f"cuts: {gds} has no cell {block}")
        print("CUTS FAIL")
        sys.exit(1)
    dbu = layout.dbu
    failed = False
    for name, number, space_nm, metric in RULES:
        index = layout.find_layer(number, 0)
        if index is None:
            print(f"cuts: {gds} has no layer {name} ({number}/0)")
            failed = True
            continue
        own = top.begin_shapes_rec(index)
        own.unselect_cells(block)
        top_cuts = pya.Region(own)
        block_cuts = pya.Region()
        copies = 0
        for instance in top.each_inst():
            if instance.cell.name == block:
                block_cuts += pya.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)
                copies += 1
        if copies == 0:
            print(f"cuts: no copy of {block} is placed in {top.name}")
            failed = True
            continue
        metrics = pya.Metrics.Euclidian if metric == "euclidian" else pya.Metrics.Projection
        distance = int(round(space_nm * 1e-3 / dbu))
        pairs = top_cuts.separation_check(block_cuts, distance, False, metrics)
        count = pairs.count()
        where = ""
        if count:
            failed = True
            first = [pair.bbox() for pair in pairs.each()][:3]
            where = "; first at " + ", ".join(f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f})" for box in first)
        print(f"cuts: {name} {top_cuts.count()} top cuts, {block_cuts.count()} in {copies} {block} copies, "
              f"{count} pairs closer than {space_nm} nm{where}")
    print("CUTS FAIL" if failed else "CUTS PASS")
    sys.exit(1 if failed else 0)


main()
