#!/usr/bin/env python3
"""Cut a hardened block's supply straps into pieces in its abstract.

The abstract gives each supply pin as the block's full-length straps. The static drop analysis that reads the level
above ties an instance's supply terminal to the centre of each rectangle of its supply pins, so with full-length
straps the block's whole current enters the level above at the straps' midpoints, where the block in fact draws it
along their whole length. Cut into abutting pieces of one pitch, the same metal gives one entry point a piece.

The cuts lie at PHASE + k * PITCH from the block's origin, along the straps' length. The level above lands its straps
across them, so the cuts must fall between those straps in every placement of the block, or the grid generator would
split a via between two pieces: the level above checks this after its grid stage. Pieces shorter than MIN_PIECE at
the straps' ends stay with their neighbour.

The abstract is rewritten in place, and the script prints how many rectangles it cut into how many pieces.
"""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
USE = re.compile(r"^\s*USE\s+(POWER|GROUND)\s*;\s*$")


def cuts(low, high, pitch, phase, min_piece):
    """Cut positions strictly inside (low, high), none closer than min_piece to an end."""
    k = int((low - phase) // pitch)
    positions = []
    while True:
        x = phase + k * pitch
        k += 1
        if x >= high - min_piece:
            break
        if x > low + min_piece:
            positions.append(round(x, 3))
    return positions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--layer", required=True, help="layer of the straps to cut")
    parser.add_argument("--pitch", type=float, required=True, help="piece length in um")
    parser.add_argument("--phase", type=float, required=True, help="position of the first cut in um, from the origin")
    parser.add_argument("--min-piece", type=float, default=0.5, help="shortest end piece in um")
    args = parser.parse_args()
    if args.pitch <= 2 * args.min_piece:
        sys.exit("split_supply_pins: the pitch must exceed twice the shortest piece")

    lines = open(args.lef).read().split("\n")
    out = []
    pin = None
    supply = set()
    layer = None
    cut_rects = 0
    pieces = 0
    # First pass: find the supply pins
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        elif USE.match(line) and pin is not None:
            supply.add(pin)
    pin = None
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        elif pin is not None and re.match(rf"^\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
            layer = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if pin in supply and layer == args.layer and match:
            indent = match.group(1)
            x0, y0, x1, y1 = (float(v) for v in match.groups()[1:])
            horizontal = x1 - x0 >= y1 - y0
            low, high = (x0, x1) if horizontal else (y0, y1)
            positions = cuts(low, high, args.pitch, args.phase, args.min_piece)
            if positions:
                cut_rects += 1
                edges = [low] + positions + [high]
                for a, b in zip(edges, edges[1:]):
                    pieces += 1
                    if horizontal:
                        out.append(f"{indent}RECT {a:.3f} {y0:.3f} {b:.3f} {y1:.3f} ;")
                    else:
                        out.append(f"{indent}RECT {x0:.3f} {a:.3f} {x1:.3f} {b:.3f} ;")
                continue
        out.append(line)
    if not supply:
        sys.exit(f"split_supply_pins: {args.lef} has no supply pin")
    if cut_rects == 0:
        sys.exit(f"split_supply_pins: no supply rectangle on {args.layer} in {args.lef} was long enough to cut")
    with open(args.lef, "w") as handle:
        handle.write("\n".join(out))
    print(f"abstract: cut {cut_rects} supply rectangles on {args.layer} of {', '.join(sorted(supply))} "
          f"into {pieces} pieces of {args.pitch} um")


if __name__ == "__main__":
    main()
