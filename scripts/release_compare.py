#!/usr/bin/env python3
"""Before-and-after table of two sign-off runs of every level and revision

Reads each configuration's report.json from the sign-off folder of two build
trees, and each level's final DEF for its clock-gate count, and writes an
reStructuredText table with power and its parts, the static drop of each
rail, setup and hold slack in each mode, cells and clock gates. With
--before-listings and --after-listings (folders with rev1/ and rev2/ scan
chain listings) it adds the scan chains' lengths, and with --handoff-check (the
logs of make handoff-sdc-check) a table of each hand-off SDC's slack against
sign-off's. A missing report, figure, listing or DEF stops the script with an
error rather than leaving a blank.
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
    for mode in ("func", "scan_shift"):
        values[f"setup slack, {mode} at SS (ps)"] = \
            f"{1000 * figure(report, f'setup_slack_{mode}_SS_ns', path):+.1f}"
        values[f"hold slack, {mode} at FF (ps)"] = \
            f"{1000 * figure(report, f'hold_slack_{mode}_FF_ns', path):+.1f}"
    gates, cells = def_counts(os.path.join(root, layout, "final.def"))
    values["cells, physical-only left out"] = f"{cells:,}"
    values["clock gates at this level"] = str(gates)
    values["verdict"] = report.get("verdict", "?")
    return values


def chain_lengths(folder, config):
    """Chain lengths by clock from the listing of a configuration"""
    level = config.replace("_rev2", "")
    revision = "rev2" if config.endswith("_rev2") else "rev1"
    path = os.path.join(folder, revision, f"{level}.scan")
    if not os.path.isfile(path):
        raise Missing(f"no listing: {path}")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) scan_in \S+ scan_out \S+ clock (\S+) length (\d+) ", line)
            if match:
                lengths.setdefault(match.group(2), []).append(int(match.group(3)))
    if not lengths:
        raise Missing(f"{path}: no chain")
    return lengths


def scan_figures(folder, config):
    lengths = chain_lengths(folder, config)
    values = {}
    longest = max(max(found) for found in lengths.values())
    values["longest chain, shift cycles per pattern"] = f"{longest:,}"
    for clock in sorted(lengths):
        counts = {}
        for length in lengths[clock]:
            counts[length] = counts.get(length, 0) + 1
        spread = ", ".join(f"{count} x {length:,}" for length, count in sorted(counts.items()))
        values[f"chains on {clock}"] = spread
    return values


HANDOFF = re.compile(r"^handoff-sdc: (\S+) (\S+) (SS|FF) setup (-?[0-9.]+) ps \(sign-off (-?[0-9.]+), [^)]*\), "
                     r"hold (-?[0-9.]+) ps \(sign-off (-?[0-9.]+), [^)]*\), (\d+) unconstrained.*: (pass|FAIL)$")


def handoff_rows(folder):
    """Each hand-off SDC's slack and sign-off's, from the check's logs"""
    rows = []
    for config, _, _ in CONFIGS:
        for mode in ("func", "scan_shift"):
            for corner in ("SS", "FF"):
                path = os.path.join(folder, f"{config}.{mode}.{corner}.log")
                if not os.path.isfile(path):
                    raise Missing(f"no hand-off check log: {path}")
                found = [HANDOFF.match(line.strip()) for line in open(path)]
                found = [match for match in found if match]
                if len(found) != 1:
                    raise Missing(f"{path}: no single result line")
                rows.append(found[0].groups())
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="build tree of the earlier run")
    parser.add_argument("--after", required=True, help="build tree of the later run")
    parser.add_argument("--before-name", default="before")
    parser.add_argument("--after-name", default="after")
    parser.add_argument("--before-listings", help="scan chain listings of the earlier run")
    parser.add_argument("--after-listings", help="scan chain listings of the later run")
    parser.add_argument("--handoff-check", help="logs of the later run's hand-off SDC check")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if bool(args.before_listings) != bool(args.after_listings):
        print("release_compare: give both listing folders or neither", file=sys.stderr)
        return 1

    rows = [label for label, _, _ in POWER_ROWS] + ["drop VDD (%)", "drop VSS (%)"]
    for mode in ("func", "scan_shift"):
        rows += [f"setup slack, {mode} at SS (ps)", f"hold slack, {mode} at FF (ps)"]
    rows += ["cells, physical-only left out", "clock gates at this level"]
    try:
        columns = []
        for config, _, layout in CONFIGS:
            before = level_figures(args.before, config, layout)
            after = level_figures(args.after, config, layout)
            if args.before_listings:
                before.update(scan_figures(args.before_listings, config))
                after.update(scan_figures(args.after_listings, config))
            columns.append((config, before, after))
        handoff = handoff_rows(args.handoff_check) if args.handoff_check else []
    except Missing as error:
        print(f"release_compare: {error}", file=sys.stderr)
        return 1

    lines = [
        ".. Generated by scripts/release_compare.py from the sign-off reports and final DEFs of two build trees"
        + (", their scan chain listings" if args.before_listings else "")
        + (" and the later run's hand-off SDC check" if args.handoff_check else "") + ";",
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
        scan_rows = [row for row in after if row.startswith(("longest chain", "chains on"))]
        for row in rows + scan_rows + ["verdict"]:
            if row not in before or row not in after:
                print(f"release_compare: {config} has no {row} in both runs", file=sys.stderr)
                return 1
            lines += [f"   * - {row}", f"     - {before[row]}", f"     - {after[row]}"]
    if handoff:
        lines += [
            "",
            f".. list-table:: Hand-off SDC against sign-off, {args.after_name}",
            "   :header-rows: 1",
            "",
            "   * - Configuration",
            "     - Mode",
            "     - Corner",
            "     - Setup, hand-off and sign-off (ps)",
            "     - Hold, hand-off and sign-off (ps)",
            "     - Unconstrained",
            "     - Result",
        ]
        for config, mode, corner, setup, setup_signoff, hold, hold_signoff, unconstrained, result in handoff:
            lines += [f"   * - {config}", f"     - {mode}", f"     - {corner}", f"     - {setup}, {setup_signoff}",
                      f"     - {hold}, {hold_signoff}", f"     - {unconstrained}", f"     - {result}"]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"release_compare: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
