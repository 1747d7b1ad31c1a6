#!/usr/bin/env python3
"""Literal hand-off constraints"""

import argparse
import json
import re
import sys

CORNERS = ("SS", "TT", "FF")

# Commands that write_sdc gives and the hand-off keeps
COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_case_analysis", "set_disable_timing", "set_timing_derate", "set_load", "set_driving_cell",
    "set_input_transition", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
    "set_operating_conditions",
}

# Object queries that may stand in brackets
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins", "list"}


def words(line):
    """Split a line into Tcl words, keeping bracketed and braced groups whole"""
    found = []
    word = ""
    depth = 0
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced brackets: %s" % line)
        if char.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise ValueError("unbalanced brackets: %s" % line)
    if word:
        found.append(word)
    return found


def read_lines(path):
    """Return the commands of a written SDC, with continued lines joined"""
    lines = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text.endswith("\\"):
                pending += text[:-1].strip() + " "
                continue
            text = (pending + text.strip()).strip()
            pending = ""
            if text and not text.startswith("#"):
                lines.append(text)
    if pending:
        raise ValueError("%s ends inside a continued line" % path)
    return lines


def read_references(path):
    """Return the units line and {pin: (early, late)} of the generator's table"""
    with open(path) as handle:
        rows = [line.rstrip("\n") for line in handle if line.strip()]
    if not rows or not rows[0].startswith("units "):
        raise ValueError("%s has no units line" % path)
    units = dict(zip(*[iter(rows[0].split()[1:])] * 2))
    arrivals = {}
    for row in rows[1:]:
        pin, early, late = row.split("\t")
        arrivals[pin] = (float(early), float(late))
    return units, arrivals


def literal(line, arrivals):
    """Return a port delay with its reference pin folded into the value, as one or two lines"""
    parts = words(line)
    if "-reference_pin" not in parts:
        return [line]
    for option in ("-clock_fall", "-network_latency_included", "-source_latency_included"):
        if option in parts:
            raise ValueError("a reference pin with %s is not handled: %s" % (option, line))
    at = parts.index("-reference_pin")
    match = re.fullmatch(r"\[get_pins \{(.*)\}\]", parts[at + 1])
    if not match or match.group(1) not in arrivals:
        raise ValueError("no arrival for the reference pin of: %s" % line)
    early, late = arrivals[match.group(1)]
    del parts[at:at + 2]
    value = float(parts[1])

    # Count from the pin's late arrival for max and its early one for min, as sign-off's timer does
    sign = 1.0 if parts[0] == "set_input_delay" else -1.0
    sides = [side for side in ("-min", "-max") if side in parts] or ["-min", "-max"]
    parts = [part for part in parts if part not in ("-min", "-max")]
    parts.insert(2, "")
    lines = []
    for side in sides:
        arrival = early if side == "-min" else late
        parts[1] = "%.4f" % (value + sign * arrival)
        parts[2] = side
        lines.append(" ".join(parts))
    return lines


def check(line, corner):
    """Refuse anything but a plain command with literal values and this corner's libraries"""
    parts = words(line)
    if parts[0] not in COMMANDS:
        raise ValueError("not a plain SDC command: %s" % line)
    bare = re.sub(r"\{[^{}]*\}", "{}", line)
    if "$" in bare or ";" in bare:
        raise ValueError("a variable or a second command: %s" % line)
    for query in re.findall(r"\[(\S+)", bare):
        if query not in QUERIES:
            raise ValueError("a command other than an object query in brackets: %s" % line)
    for other in CORNERS:
        library = r"_%s_nldm|_%s\.lib|\bdepth_partition_%s\b" % (other, other.lower(), other.lower())
        if other != corner and re.search(library, line):
            raise ValueError("a library of corner %s: %s" % (other, line))


def write(args):
    units, arrivals = read_references(args.references)
    if set(units) != {"time", "capacitance"}:
        raise ValueError("%s gives units %s" % (args.references, units))
    body = []
    for line in read_lines(args.raw):
        body.extend(literal(line, arrivals))
    head = [
        "# %s %s constraints at %s, generated by make handoff-sdc from %s"
        % (args.level, args.mode, args.corner, args.source),
        "set_units -time %s -capacitance %s" % (units["time"], units["capacitance"]),
        "set_operating_conditions -analysis_type on_chip_variation",
    ]
    for line in head[1:] + body:
        check(line, args.corner)
    if not any(line.startswith("create_clock ") for line in body):
        raise ValueError("%s holds no clock" % args.raw)
    with open(args.out, "w") as handle:
        handle.write("\n".join(head + body) + "\n")
    folded = sum("-reference_pin" in line for line in read_lines(args.raw))
    print("sdc: wrote %s, %d lines, %d port delays counted from %d reference pins"
          % (args.out, len(body), folded, len(arrivals)))


def edit(args):
    """Add to one port's budget in a copy, for the check's own test"""
    pattern = re.compile(r"^(%s) (-?[0-9.]+) (.*-%s .*\[get_ports \{%s\}\])$"
                         % (args.command, args.side, re.escape(args.port)))
    edited = 0
    lines = []
    with open(args.sdc) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                value = float(match.group(2)) + args.add
                line = "%s %.4f %s\n" % (match.group(1), value, match.group(3))
                edited += 1
            lines.append(line)
    if edited != 1:
        raise ValueError("%d lines of %s match %s -%s on %s" % (edited, args.sdc, args.command, args.side, args.port))
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print("sdc: %s -%s of %s moved by %+.1f ps in %s" % (args.command, args.side, args.port, args.add, args.out))


def liberty(args):
    """Copy the kit's sequential Liberty with the clock gates' falling arcs made unconditional"""
    condition = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')
    for path in args.files:
        with open(path, errors="replace") as handle:
            text, count = condition.subn(r"\1", handle.read())
        if not count:
            raise ValueError("%s has no clock gate with a conditional falling arc" % path)
        out = "%s/%s" % (args.out, path.rsplit("/", 1)[-1])
        with open(out, "w") as handle:
            handle.write(text)
        print("sdc: %s with %d falling arcs of clock gates made unconditional" % (out, count))


def slack(text):
    """Read an endpoint slack in ps, None where no path reaches it"""
    if text.lstrip("-").upper() == "INF":
        return None
    number = float(text)
    return None if abs(number) >= 1e29 else number


def read_endpoints(path):
    """Return each endpoint's setup and hold slack from a session's listing"""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError("%s:%d cannot be read: %s" % (path, number, line.strip()))
            found[fields[0]] = (slack(fields[1]), slack(fields[2]))
    if not found:
        raise ValueError("%s lists no endpoint" % path)
    return found


def missing(args):
    """List the endpoints that one session timed and the other did not list, for the other to time"""
    handoff = read_endpoints(args.handoff)
    project = read_endpoints(args.project)
    for ours, theirs, out in ((handoff, project, args.handoff_out), (project, handoff, args.project_out)):
        names = sorted(name for name, slacks in theirs.items()
                       if name not in ours and any(slack is not None for slack in slacks))
        with open(out, "w") as handle:
            handle.writelines(name + "\n" for name in names)
        print("handoff-sdc: %d endpoints for %s" % (len(names), out))


def merge(path, extra):
    """Add a session's second listing to its first"""
    found = read_endpoints(path)
    if extra:
        with open(extra) as handle:
            if handle.read().strip():
                found.update(read_endpoints(extra))
    return found


def endpoints(args):
    """Compare every endpoint's slacks under the hand-off SDC with those under the project's constraints"""
    handoff = merge(args.handoff, args.handoff_extra)
    project = merge(args.project, args.project_extra)
    misses = []
    worst = {"setup": (0.0, None), "hold": (0.0, None)}
    compared = 0
    for name in sorted(set(handoff) | set(project)):
        for index, side in enumerate(("setup", "hold")):
            ours = handoff.get(name, (None, None))[index]
            theirs = project.get(name, (None, None))[index]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                misses.append("%s %s is timed only under the %s" % (name, side, "project's constraints"
                                                                     if ours is None else "hand-off SDC"))
                continue
            compared += 1
            difference = ours - theirs
            if worst[side][1] is None or abs(difference) > abs(worst[side][0]):
                worst[side] = (difference, name)
            if abs(difference) > args.tolerance:
                misses.append("%s %s: hand-off %.3f ps, project %.3f ps, %+.3f" % (name, side, ours, theirs, difference))
    for line in misses[:args.show]:
        print("handoff-sdc: %s: %s" % (args.case, line))
    if len(misses) > args.show:
        print("handoff-sdc: %s: %d more misses" % (args.case, len(misses) - args.show))
    # Compare the worst slacks with sign-off's own run
    if args.report:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        for index, side in enumerate(("setup", "hold")):
            key = "%s_slack_%s_%s_ns" % (side, args.mode, args.corner)
            if key not in figures:
                raise ValueError("%s has no %s" % (args.report, key))
            signoff = figures[key] * 1000.0
            slacks = [slacks[index] for slacks in handoff.values() if slacks[index] is not None]
            if not slacks:
                raise ValueError("the hand-off session times no %s path" % side)
            difference = min(slacks) - signoff
            print("handoff-sdc: %s: worst %s %.3f ps, sign-off %.3f ps, %+.3f" % (args.case, side, min(slacks),
                                                                                 signoff, difference))
            if abs(difference) > args.tolerance:
                misses.append("worst %s %+.3f ps from sign-off's" % (side, difference))
    result = "FAIL" if misses or not compared else "pass"
    print("handoff-sdc: %s: %d endpoint slacks compared, largest setup difference %+.3f ps at %s, largest hold "
          "difference %+.3f ps at %s, %d misses: %s"
          % (args.case, compared, worst["setup"][0], worst["setup"][1], worst["hold"][0], worst["hold"][1],
             len(misses), result))
    return 0 if result == "pass" else 1


def main():
    parser = argparse.ArgumentParser(description="Write a hand-off SDC with literal values only")
    steps = parser.add_subparsers(dest="step", required=True)
    writing = steps.add_parser("write", help="fold the reference pins of a written SDC into its values")
    writing.add_argument("--raw", required=True, help="the timer's write_sdc output")
    writing.add_argument("--references", required=True, help="units and arrivals of the reference pins")
    writing.add_argument("--level", required=True)
    writing.add_argument("--mode", required=True)
    writing.add_argument("--corner", required=True, choices=CORNERS)
    writing.add_argument("--source", required=True, help="the project's constraint file that the session read")
    writing.add_argument("--out", required=True)
    editing = steps.add_parser("edit", help="move one port's budget in a copy")
    editing.add_argument("--sdc", required=True)
    editing.add_argument("--port", required=True)
    editing.add_argument("--command", choices=("set_input_delay", "set_output_delay"), default="set_output_delay")
    editing.add_argument("--side", choices=("min", "max"), default="max")
    editing.add_argument("--add", type=float, required=True, help="ps added to the delay")
    editing.add_argument("--out", required=True)
    copying = steps.add_parser("liberty", help="copy the kit's sequential cells as sign-off's timer reads them")
    copying.add_argument("--out", required=True, help="folder of the copies")
    copying.add_argument("files", nargs="+")
    comparing = steps.add_parser("endpoints", help="compare endpoint slacks under the hand-off SDC and the project's")
    comparing.add_argument("--case", required=True)
    comparing.add_argument("--handoff", required=True, help="endpoint slacks under the hand-off SDC")
    comparing.add_argument("--project", required=True, help="endpoint slacks under the project's constraints")
    comparing.add_argument("--handoff-extra", help="second listing of the hand-off session")
    comparing.add_argument("--project-extra", help="second listing of the project's session")
    comparing.add_argument("--report", help="sign-off report whose worst slacks the hand-off session must give")
    comparing.add_argument("--mode", choices=("func", "scan_shift"))
    comparing.add_argument("--corner", choices=CORNERS)
    comparing.add_argument("--tolerance", type=float, default=1.0, help="ps")
    comparing.add_argument("--show", type=int, default=10)
    listing = steps.add_parser("missing", help="list the endpoints that each session still has to time")
    listing.add_argument("--handoff", required=True)
    listing.add_argument("--project", required=True)
    listing.add_argument("--handoff-out", required=True)
    listing.add_argument("--project-out", required=True)
    args = parser.parse_args()
    try:
        return {"write": write, "edit": edit, "liberty": liberty, "endpoints": endpoints,
                "missing": missing}[args.step](args) or 0
    except (OSError, ValueError) as error:
        print("sdc: %s" % error, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
