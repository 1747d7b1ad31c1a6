#!/usr/bin/env python3
"""Before-and-after table of two sign-off runs of every level and revision

Reads each configuration's report.json from the sign-off folder of two build
trees, and each level's final DEF for its clock-gate count, and writes an
reStructuredText table with power and its parts, the static drop of each
rail, setup and hold slack, cells and clock gates. A missing report, figure
or DEF stops the script with an error rather than leaving a blank.
"""

import argparse
import json
import os
import re
import sys

CONFIGS = [
    ("depth_partition", "depth_partition", "depth_partition"),
    ("kilim_dpu", "kilim_dpu", "kilim_dpu"),
    ("depth_partition_rev2", "depth_partition_rev2", "eco/depth_partition"),
    ("kilim_dpu_rev2", "kilim_dpu_rev2", "eco/kilim_dpu"),
]

# (label, figure key or callable, format)
POWER_ROWS = [
    ("power (mW)", "power_mw", "{:.1f}"),
    ("macros (mW)", "macro_power_mw", "{:.1f}"),
    ("combinational (mW)", "combinational_power_mw", "{:.1f}"),
    ("sequential (mW)", "sequential_power_mw", "{:.1f}"),
    ("clock tree (mW)", "clock_power_mw", "{:.1f}"),
    ("leakage, within the above (mW)", "leakage_power_mw", "{:.2f}"),
]

GATE = re.compile(r"^\s*-\s+\S+\s+(ICG\w+)")
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")


class Missing(Exception):
    pass


def load_report(root, config):
    path = os.path.join(root, "signoff", config, "report.json")
    if not os.path.isfile(path):
        raise Missing(f"no report: {path}")
    with open(path) as handle:
        return json.load(handle)


def figure(report, key, path):
    figures = report.get("figures", {})
    if key not in figures:
        raise Missing(f"{path}: no figure {key}")
    return figures[key]


def rail_drops(report, path):
    checks = report.get("checks", {})
    check = checks.get("ir") if isinstance(checks, dict) else None
    if not check:
        raise Missing(f"{path}: no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if not value:
            raise Missing(f"{path}: unparsed drop item {item}")
        drops[match.group(1)] = float(value.group(1))
    for rail in ("VDD", "VSS"):
        if rail not in drops:
            raise Missing(f"{path}: no drop for {rail}")
    return drops


def def_counts(path):
    """Clock gates and logic cells (physical-only cells left out) in a DEF's COMPONENTS"""
    if not os.path.isfile(path):
        raise Missing(f"no DEF: {path}")
    gates = 0
    cells = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(1)
            if PHYSICAL.match(master):
                continue
            cells += 1
            if GATE.match(line):
                gates += 1
    if not inside:
        raise Missing(f"{path}: no COMPONENTS section")
    return gates, cells


def level_figures(root, config, layout):
    report = load_report(root, config)
    path = os.path.join(root, "signoff", config)
    values = {}
    for label, key, form in POWER_ROWS:
        values[label] = form.format(figure(report, key, path))
    drops = rail_drops(report, path)
    values["drop VDD (%)"] = f"{drops['VDD']:.2f}"
    values["drop VSS (%)"] = f"{drops['VSS']:.2f}"
    values["setup slack (ps)"] = f"{1000 * figure(report, 'setup_slack_ns', path):+.1f}"
    values["hold slack (ps)"] = f"{1000 * figure(report, 'hold_slack_ns', path):+.1f}"
    gates, cells = def_counts(os.path.join(root, layout, "final.def"))
    values["cells, physical-only left out"] = f"{cells:,}"
    values["clock gates at this level"] = str(gates)
    values["verdict"] = report.get("verdict", "?")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="build tree of the earlier run")
    parser.add_argument("--after", required=True, help="build tree of the later run")
    parser.add_argument("--before-name", default="before")
    parser.add_argument("--after-name", default="after")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows = [label for label, _, _ in POWER_ROWS] + [
        "drop VDD (%)", "drop VSS (%)", "setup slack (ps)", "hold slack (ps)",
        "cells, physical-only left out", "clock gates at this level", "verdict"]
    try:
        columns = []
        for config, _, layout in CONFIGS:
            columns.append((config, level_figures(args.before, config, layout),
                            level_figures(args.after, config, layout)))
    except Missing as error:
        print(f"release_compare: {error}", file=sys.stderr)
        return 1

    lines = [
        ".. Generated by scripts/release_compare.py from the sign-off reports and final DEFs of two build trees;",
        "   do not edit by hand.",
    ]
    for config, before, after in columns:
        lines += [
            "",
            f".. list-table:: ``{config}``",
            "   :header-rows: 1",
            "",
            "   * - Figure",
            f"     - {args.before_name}",
            f"     - {args.after_name}",
        ]
        for row in rows:
            lines += [f"   * - {row}", f"     - {before[row]}", f"     - {after[row]}"]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"release_compare: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
