#!/usr/bin/env python3
"""Timing arcs of a block's Liberty view"""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\("?([A-Za-z_][\w\[\]]*)"?\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([\w\[\]]+)"?\s*;')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def group_end(lines, start):
    """Return the index of the line that closes the group opened on line start"""
    depth = 0
    for number in range(start, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            return number
    raise ValueError("group opened on line %d is not closed" % (start + 1))


def find_arcs(lines, pin, arc, related=None):
    """Return the line ranges of a pin's timing groups of one type, and of one related pin if given"""
    start = None
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match and match.group(1) == pin:
            start = number
            break
    if start is None:
        raise ValueError("no pin %s" % pin)
    end = group_end(lines, start)
    found = []
    number = start + 1
    while number < end:
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[number]):
            close = group_end(lines, number)
            body = lines[number:close + 1]
            types = [TYPE.match(line).group(1) for line in body if TYPE.match(line)]
            pins = [RELATED.match(line).group(1) for line in body if RELATED.match(line)]
            if types == [arc] and (related is None or pins == [related]):
                found.append((number, close))
            number = close + 1
        else:
            number += 1
    if not found:
        raise ValueError("pin %s has no %s arc%s" % (pin, arc, " to %s" % related if related else ""))
    return found


def read(path):
    with open(path, errors="replace") as handle:
        return handle.readlines()


def templates(lines):
    """Return the line ranges of the table templates, by name"""
    found = {}
    for number, line in enumerate(lines):
        match = re.match(r"\s*lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", line)
        if match:
            found[match.group(1)] = (number, group_end(lines, number))
    return found


def splice(args):
    """Replace arcs of a view with the same arcs of another view of the block"""
    lines = read(args.view)
    donor = read(args.source)
    donor_templates = templates(donor)
    added = {}
    for item in args.arcs:
        pin, _, related = item.partition(":")
        targets = find_arcs(lines, pin, args.arc, related or None)
        sources = find_arcs(donor, pin, args.arc, related or None)
        if len(targets) != len(sources):
            raise ValueError("pin %s has %d %s arcs here and %d in %s"
                             % (pin, len(targets), args.arc, len(sources), args.source))
        for (start, end), (first, last) in reversed(list(zip(targets, sources))):
            # Give the donor's tables their own template names, which the view may use for other shapes
            group = []
            for line in donor[first:last + 1]:
                match = re.match(r"(\s*\w+\s*\(\s*)(\w+)(\s*\)\s*\{.*)", line, re.S)
                if match and match.group(2) in donor_templates:
                    added[match.group(2)] = "%s_%s" % (match.group(2), args.suffix)
                    line = match.group(1) + added[match.group(2)] + match.group(3)
                group.append(line)
            lines[start:end + 1] = group
        print("view: %s %s arc%s of %s taken from %s"
              % (pin, args.arc, " to %s" % related if related else "", args.view, args.source))
    # Add the donor's templates ahead of the view's first template
    present = templates(lines)
    first = min(start for start, _ in present.values())
    for name, renamed in sorted(added.items(), reverse=True):
        if renamed in present:
            continue
        start, end = donor_templates[name]
        definition = donor[start:end + 1]
        definition[0] = definition[0].replace(name, renamed, 1)
        lines[first:first] = definition
    with open(args.view, "w") as handle:
        handle.writelines(lines)


def shift(args):
    """Copy a view with every value of one arc moved"""
    lines = read(args.view)
    start, end = find_arcs(lines, args.pin, args.arc, args.related)[0]
    moved = 0
    inside = False
    for number in range(start, end + 1):
        line = lines[number]
        if "values" in line:
            inside = True
        if inside:
            head, quote, rest = line.partition('"')
            if quote:
                lines[number] = head + quote + NUMBER.sub(lambda match: "%.4g" % (float(match.group(0)) + args.add), rest)
                moved += 1
            if ");" in line:
                inside = False
    if not moved:
        raise ValueError("the %s arc of %s has no values" % (args.arc, args.pin))
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print("view: %s arc of %s moved by %+.1f ps in %d table rows, written to %s"
          % (args.arc, args.pin, args.add, moved, args.out))


def main():
    parser = argparse.ArgumentParser(description="Splice or move timing arcs of a block's Liberty view")
    steps = parser.add_subparsers(dest="step", required=True)
    splicing = steps.add_parser("splice", help="take arcs from another view of the same block")
    splicing.add_argument("--view", required=True)
    splicing.add_argument("--from", dest="source", required=True)
    splicing.add_argument("--arc", required=True)
    splicing.add_argument("--suffix", default="spliced", help="added to the names of the donor's templates")
    splicing.add_argument("arcs", nargs="+", help="PIN or PIN:RELATED_PIN")
    shifting = steps.add_parser("shift", help="move every value of one arc in a copy")
    shifting.add_argument("--view", required=True)
    shifting.add_argument("--pin", required=True)
    shifting.add_argument("--arc", required=True)
    shifting.add_argument("--related")
    shifting.add_argument("--add", type=float, required=True)
    shifting.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"splice": splice, "shift": shift}[args.step](args)
    except (OSError, ValueError) as problem:
        print("view: FAIL %s" % problem)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
