#!/usr/bin/env python3
"""Give a hardened block's signal pins the obstruction shapes that belong to their own nets.

The abstract lists a pin as its pin shape alone, and the block's wire that reaches the pin, which overlaps it and
runs on past its inner end, as an obstruction. The level above then sees the pin's inner end against a foreign
shape on the same track, which breaks the end-of-line keep-out of ASAP7's M4 and M5 wherever a wire joins the pin.
Metal that overlaps or abuts a pin on its own layer is the pin's net, since anything else would be a short, so this
moves every obstruction rectangle of the pin's layer that overlaps or abuts the pin, directly or through another
such rectangle, into the pin's port. Only rectangles that lie wholly within BAND of the block's edge are taken: the
abstract keeps the block's own shapes there, and merges them into solid blocks further in.

The abstract is rewritten in place, and the script prints what it moved.
"""

import argparse
import collections
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
BUCKET = 1.0


def touches(a, b, eps=1e-6):
    return a[0] <= b[2] + eps and b[0] <= a[2] + eps and a[1] <= b[3] + eps and b[1] <= a[3] + eps


def buckets(rect):
    for i in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
        for j in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
            yield i, j


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--band", type=float, default=2.0, help="edge band in um in which shapes are taken")
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
    size = None
    for line in lines:
        match = re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
    if size is None:
        sys.exit(f"{args.lef}: no SIZE line")
    width, height = size

    def in_band(rect):
        return (rect[2] <= args.band + 1e-6 or rect[0] >= width - args.band - 1e-6
                or rect[3] <= args.band + 1e-6 or rect[1] >= height - args.band - 1e-6)

    # Read the obstructions, with their line numbers
    obs_start = next((n for n, line in enumerate(lines) if line.strip() == "OBS"), None)
    if obs_start is None:
        sys.exit(f"{args.lef}: no OBS section")
    obs = {}
    index = collections.defaultdict(list)
    layer = None
    n = obs_start + 1
    while lines[n].strip() != "END":
        match = LAYER.match(lines[n])
        if match:
            layer = match.group(1)
        match = RECT.match(lines[n])
        if match:
            if layer is None:
                sys.exit(f"{args.lef}:{n + 1}: RECT before LAYER")
            rect = tuple(float(v) for v in match.groups()[1:])
            obs[n] = (layer, rect)
            if in_band(rect):
                for key in buckets(rect):
                    index[(layer, key)].append(n)
        elif lines[n].strip() and not match and not LAYER.match(lines[n]):
            sys.exit(f"{args.lef}:{n + 1}: unread line in OBS: {lines[n].strip()}")
        n += 1

    # Walk the signal pins
    taken = set()
    inserts = {}
    moved = collections.Counter()
    n = 0
    pins = 0
    while n < obs_start:
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", lines[n])
        if not match:
            n += 1
            continue
        name = match.group(1)
        end = next(k for k in range(n, obs_start) if lines[k].strip() == f"END {name}")
        body = lines[n:end]
        if not any(re.match(r"^\s*USE\s+(SIGNAL|CLOCK)\s*;", line) for line in body):
            n = end + 1
            continue
        pins += 1
        layer = None
        port_end = None
        shapes = []
        indent = "        "
        for k in range(n, end):
            match = LAYER.match(lines[k])
            if match:
                layer = match.group(1)
            match = RECT.match(lines[k])
            if match:
                indent = match.group(1)
                shapes.append((layer, tuple(float(v) for v in match.groups()[1:])))
            if lines[k].strip() == "END" and port_end is None:
                port_end = k
        if port_end is None or not shapes:
            sys.exit(f"{args.lef}: pin {name} has no port shapes")
        found = []
        queue = list(shapes)
        while queue:
            layer, rect = queue.pop()
            for key in buckets(rect):
                for k in index.get((layer, key), []):
                    if k in taken:
                        continue
                    other_layer, other = obs[k]
                    if touches(rect, other):
                        taken.add(k)
                        found.append((layer, k))
                        queue.append((layer, other))
        if found:
            text = []
            for layer in sorted({layer for layer, _ in found}):
                text.append(f"{indent[:-2]}LAYER {layer} ;")
                for _, k in sorted(item for item in found if item[0] == layer):
                    text.append(lines[k].replace(lines[k][:len(lines[k]) - len(lines[k].lstrip())], indent, 1))
            inserts[port_end] = text
            moved[name] = len(found)
        n = end + 1

    if pins == 0:
        sys.exit(f"{args.lef}: no signal pins")
    out = []
    for n, line in enumerate(lines):
        if n in taken:
            continue
        if n in inserts:
            out.extend(inserts[n])
        out.append(line)
    # Drop obstruction layers left without shapes
    start = out.index(next(line for line in out if line.strip() == "OBS"))
    cleaned = out[:start]
    n = start
    while n < len(out):
        if LAYER.match(out[n]) and n + 1 < len(out) and not RECT.match(out[n + 1]) and n > start:
            n += 1
            continue
        cleaned.append(out[n])
        n += 1
    open(args.lef, "w").write("\n".join(cleaned))
    print(f"flow: {sum(moved.values())} obstruction shapes moved into {len(moved)} of {pins} signal pins "
          f"of {args.lef}")


if __name__ == "__main__":
    main()
