#!/usr/bin/env python3
"""Targets that sign-off does not measure"""

import argparse
import glob
import json
import os
import re
import sys

from check_floorplan import Design, Library, footprint
import pending

STARTING_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.03
MAX_CHANNEL_UM = 12.0
MAX_SLVT_SHARE = 0.28
MAX_IR_DROP_PCT = 3.0
PARTITION_COPIES = 8

# Sign-off holds the registers of one level within 30 ps of each other on
# ASAP7, and the same bound is applied here to the late arrivals of every
# register of both levels.
MAX_CROSS_LEVEL_SKEW_PS = 30.0

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")


class Results:
    """Each target's result, held against its row in signoff/pending (key targets/ITEM, spaces as dashes)"""

    def __init__(self, rows):
        self.failures = 0
        self.rows = rows

    def report(self, ok, item, detail):
        print("targets: %s %-28s %s" % ("pass" if ok else "FAIL", item, detail), flush=True)
        key = "targets/" + re.sub(r"[^a-z0-9]+", "-", item.lower()).strip("-")
        status, message = pending.judge(key, "pass" if ok else "fail", self.rows)
        if not ok or status:
            print("targets:      " + message, flush=True)
        if status:
            self.failures += 1


def read_library(lefs):
    library = Library()
    for path in lefs:
        library.read(path)
    return library


def check_utilization(results, library, floorplan):
    x0, y0, x1, y1 = floorplan.core
    top_site = max(floorplan.row_boxes, key=lambda box: box[1])[4]
    y1 = max(y1, max(box[1] for box in floorplan.row_boxes) + library.sites.get(top_site, (0, 0))[1])
    core = (x1 - x0) * (y1 - y0)
    area = sum(library.size[entry["master"]][0] * library.size[entry["master"]][1]
               for entry in floorplan.components.values())
    utilization = area / core
    results.report(abs(utilization - STARTING_UTILIZATION) <= UTILIZATION_TOLERANCE, "partition utilization",
                   "%.1f%% of the core at the floorplan (cells, taps and macros), target %.0f%%"
                   % (100 * utilization, 100 * STARTING_UTILIZATION))


def check_channels(results, library, top):
    boxes = [footprint(library, entry) for entry in top.components.values() if entry["master"] == "depth_partition"]
    if len(boxes) != PARTITION_COPIES:
        results.report(False, "channels", "%d partitions placed, not %d" % (len(boxes), PARTITION_COPIES))
        return

    # Measure each partition's gap to its nearest neighbour to the east and to the north
    gaps = []
    for first in boxes:
        east = [second[0] - first[2] for second in boxes
                if second[0] >= first[2] - 1e-3 and second[1] < first[3] and first[1] < second[3]]
        north = [second[1] - first[3] for second in boxes
                 if second[1] >= first[3] - 1e-3 and second[0] < first[2] and first[0] < second[2]]
        gaps += [min(east)] if east else []
        gaps += [min(north)] if north else []
    widths = sorted({round(gap, 2) for gap in gaps})
    results.report(bool(gaps) and max(gaps) <= MAX_CHANNEL_UM and min(gaps) >= 0, "channels",
                   "%d channels between partitions, %s um wide, at most %.0f" % (len(gaps), widths, MAX_CHANNEL_UM))


def slvt_count(design):
    total = 0
    slvt = 0
    for entry in design.components.values():
        master = entry["master"]
        if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")) or PHYSICAL_ONLY.match(master):
            continue
        total += 1
        slvt += master.endswith("_SL")
    return slvt, total


def check_slvt(results, partition, top):
    part_slvt, part_total = slvt_count(partition)
    top_slvt, top_total = slvt_count(top)
    for name, slvt, total in (("depth_partition", part_slvt, part_total), ("kilim_dpu", top_slvt, top_total),
                              ("block", PARTITION_COPIES * part_slvt + top_slvt,
                               PARTITION_COPIES * part_total + top_total)):
        share = slvt / total if total else 1.0
        results.report(total > 0 and share <= MAX_SLVT_SHARE, "SLVT share, " + name,
                       "%d of %d cells (%.1f%%), at most %.0f%%" % (slvt, total, 100 * share, 100 * MAX_SLVT_SHARE))


def check_clock_trees(results, levels, clock_report):
    missing = [level for level in levels if not glob.glob("build/%s/*cts*.odb" % level)]
    if missing:
        results.report(False, "clock skew and insertion", "not built: no clock tree in %s" % ", ".join(missing))
        return
    if not os.path.exists(clock_report):
        results.report(False, "clock skew and insertion", "%s does not exist" % clock_report)
        return

    # Read the flat arrivals of each level's registers
    arrivals = {}
    for line in open(clock_report):
        match = re.match(r"^clock: (\S+) (\S+) min ([-\d.]+) max ([-\d.]+) mean ([-\d.]+) count \d+$", line)
        if match:
            arrivals[(match.group(1), match.group(2))] = tuple(float(match.group(index)) for index in (3, 4, 5))
        elif line.startswith("clock:"):
            results.report(False, "clock skew and insertion", "unparsed line in %s: %s" % (clock_report, line.strip()))
            return
    if not arrivals:
        results.report(False, "clock skew and insertion", "no arrivals in %s" % clock_report)
        return
    for clock in sorted({clock for _, clock in arrivals}):
        spans = {level: value for (level, name), value in arrivals.items() if name == clock}
        earliest = min(span[0] for span in spans.values())
        latest = max(span[1] for span in spans.values())
        levels = ", ".join("%s %.1f to %.1f (mean %.1f)" % (level, span[0], span[1], span[2])
                           for level, span in sorted(spans.items()))
        results.report(latest - earliest <= MAX_CROSS_LEVEL_SKEW_PS, "clock skew, " + clock,
                       "insertion %s ps, skew %.1f ps across the levels, at most %.0f"
                       % (levels, latest - earliest, MAX_CROSS_LEVEL_SKEW_PS))


def rail_drops(report_path):
    report = json.load(open(report_path))
    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        return None
    drops = {}
    for item in ir.get("items", []):
        match = re.search(r"([\d.]+)\s*%", item.get("text", ""))
        if match:
            drops[item["name"]] = float(match.group(1))
    return drops


def own_drops(path):
    """Read RAIL PCT lines that an own drop check writes"""
    drops = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise ValueError("%s:%d: unread line %r" % (path, number, line))
        drops["drop/" + fields[0]] = float(fields[1])
    return drops


def check_ir_drop(results, reports, own=None):
    drops = {}
    for level, path in (own or {}).items():
        if not os.path.exists(path):
            results.report(False, "IR drop", "no own drop result of %s (%s)" % (level, path))
            return
        drops[level] = own_drops(path)
        if not drops[level]:
            results.report(False, "IR drop", "the own drop result of %s names no rail" % level)
            return
    for level, path in reports.items():
        if not os.path.exists(path):
            results.report(False, "IR drop", "no sign-off report of %s (%s)" % (level, path))
            return
        level_drops = rail_drops(path)
        if not level_drops:
            results.report(False, "IR drop", "the sign-off report of %s has no ir result" % level)
            return
        drops[level] = level_drops
    rails = set.intersection(*(set(values) for values in drops.values()))
    if not rails:
        results.report(False, "IR drop", "no rail is named in both reports: %s" % drops)
        return
    for rail in sorted(rails):
        total = sum(values[rail] for values in drops.values())
        parts = " + ".join("%.2f%% %s" % (values[rail], level) for level, values in drops.items())
        results.report(total <= MAX_IR_DROP_PCT, "IR drop, " + rail,
                       "%s = %.2f%%, at most %.0f%%" % (parts, total, MAX_IR_DROP_PCT))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-floorplan", required=True)
    parser.add_argument("--partition", required=True, help="last DEF of the partition")
    parser.add_argument("--top", required=True, help="last DEF of the top")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock-report", required=True, help="flat clock arrivals")
    parser.add_argument("--signoff", action="append", default=[],
                        help="LEVEL=report.json of a full sign-off run; the IR drop is judged only with these")
    parser.add_argument("--drops", action="append",
                        help="LEVEL=FILE of an own drop check (RAIL PCT lines), in place of that level's sign-off drop")
    parser.add_argument("--pending", default=pending.PENDING, help="rows of listed misses")
    args = parser.parse_args()

    try:
        rows = pending.read_rows(args.pending)
    except (OSError, ValueError) as error:
        print("targets: %s" % error)
        print("TARGETS FAIL")
        return 1
    results = Results(rows)
    for path in [args.partition_floorplan, args.partition, args.top] + args.lef:
        if not os.path.exists(path):
            print("targets: %s does not exist" % path)
            print("TARGETS FAIL")
            return 1
    library = read_library(args.lef)
    print("targets: reading the layouts", flush=True)
    floorplan = Design(args.partition_floorplan)
    partition = Design(args.partition)
    top = Design(args.top)

    check_utilization(results, library, floorplan)
    check_channels(results, library, top)
    check_slvt(results, partition, top)
    check_clock_trees(results, ["depth_partition", "kilim_dpu"], args.clock_report)
    if args.signoff:
        check_ir_drop(results, dict(entry.split("=", 1) for entry in args.signoff),
                      dict(entry.split("=", 1) for entry in args.drops or []))
    else:
        print("targets: skip IR drop: no sign-off reports given; make targets-ir judges it after both full "
              "sign-off runs", flush=True)

    print("TARGETS %s" % ("PASS" if not results.failures else "FAIL: %d targets unmet or stale in pending" % results.failures))
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
