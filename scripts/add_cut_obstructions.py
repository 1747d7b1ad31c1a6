# Add a hardened block's via cuts near its edges to its abstract
#
# The abstract holds the block's metal within 2 um of its edges but none of its via cuts, so the level above can put
# a cut of its own beside one of the block's and break the cut spacing rules (V4.S.1-2-3 asks for 33 nm), which its
# router cannot see and only a DRC of the merged GDS finds. This reads the block's GDS and writes every cut that lies
# wholly within a band of the block's edge into the abstract's OBS section, on the technology LEF's cut layer.
#
# Run with klayout -zz -r scripts/add_cut_obstructions.py -rd lef=LEF -rd gds=GDS -rd cuts="NAME:LAYER/DATATYPE:BAND ...".
# BAND is in um. The abstract is rewritten in place. A missing layer, an abstract without OBS or SIZE, or a GDS
# whose outline differs from the abstract's SIZE stops the script with an error.

import re
import sys

import pya


def fail(message):
    print(f"cut obstructions: {message}")
    sys.exit(1)


def main():
    text = open(lef).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{lef} has no SIZE line")
    width, height = float(size.group(1)), float(size.group(2))
    if not re.search(r"^\s*OBS\s*$", text, re.M):
        fail(f"{lef} has no OBS section")

    layout = pya.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    outline = top.bbox()
    if abs(outline.width() * dbu - width) > 0.01 or abs(outline.height() * dbu - height) > 0.01:
        fail(f"{gds} is {outline.width() * dbu:.3f} x {outline.height() * dbu:.3f} um, the abstract {width} x {height}")

    added = []
    lines = []
    for item in cuts.split():
        match = re.fullmatch(r"(\w+):(\d+)/(\d+):([0-9.]+)", item)
        if not match:
            fail(f"cannot read the cut entry {item}")
        name, number, datatype, band = match.group(1), int(match.group(2)), int(match.group(3)), float(match.group(4))
        index = layout.find_layer(number, datatype)
        if index is None:
            fail(f"{gds} has no layer {number}/{datatype} for {name}")
        shapes = pya.Region(top.begin_shapes_rec(index))
        if shapes.is_empty():
            fail(f"{gds} has no shape on {name}")
        inner = pya.Region(outline.enlarged(-int(round(band / dbu)), -int(round(band / dbu))))
        near_edge = shapes - shapes.inside(inner)
        boxes = sorted((box.left, box.bottom, box.right, box.top) for box in (p.bbox() for p in near_edge.each()))
        if boxes:
            lines.append(f"    LAYER {name} ;")
        for box in boxes:
            lines.append("      RECT " + " ".join(f"{value * dbu:.3f}" for value in box) + " ;")
        added.append(f"{name} {len(boxes)} within {band} um")

    # Insert after the OBS line
    text = re.sub(r"^(\s*OBS\s*)$", lambda m: m.group(1) + "\n" + "\n".join(lines), text, count=1, flags=re.M)
    with open(lef, "w") as handle:
        handle.write(text)
    print("cut obstructions: " + ", ".join(added) + f" of the edge, in {lef}")


main()
