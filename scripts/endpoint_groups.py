#!/usr/bin/env python3
"""Worst slack and failing endpoints of each path group

Reads two endpoint tables written by endpoint_slacks.tcl (pin, setup slack,
hold slack in ps), one at the slow corner and one at the fast corner, and
sorts every endpoint into a group of its level by the endpoint's name. A
group is named by its endpoints, so the background stage appears as the
lanes' sample copies and the update register, and the loop as the sums.

    endpoint_groups.py LEVEL SLOW.tsv FAST.tsv

Prints one row a group: worst setup slack at the slow corner, its failing
endpoints, worst hold slack at the fast corner, its failing endpoints.
"""

import re
import sys

GROUPS = {
    "depth_partition": [
        ("multiply", r"u_lane\.product_(high|low)"),
        ("round and operand select", r"u_lane\.(round_term|select_ram|select_sum)"),
        ("accumulate loop", r"u_lane\.sum\["),
        ("bin read word", r"u_lane\.read_word"),
        ("background stage into the lanes", r"u_lane\.copy_x"),
        ("background update", r"u_background\.(update|base_high)"),
        ("background word", r"u_background\.(read_word|ram_word|word)"),
        ("bin output", r"u_output\."),
        ("bin memory inputs", r"u_bin_ram\.u_macro/"),
        ("background memory inputs", r"u_background_ram\.u_macro/"),
        ("memory clock gate enables", r"u_(read|write|access)_gate\.u_icg/ENA"),
        ("pipeline clock gate enables", r"u_icg/ENA"),
        ("output ports", r"^(fw_|bin_|scan_out)"),
    ],
    "kilim_dpu": [
        ("twiddle engine", r"u_twiddle_engine\."),
        ("twiddle tables", r"u_twiddle_tables\."),
        ("row entry", r"u_row_entry"),
        ("stream input", r"u_stream_input\."),
        ("bin collector", r"u_bin_collector\."),
        ("core control", r"u_core_control\."),
        ("register block", r"u_register_block\."),
        ("partition pins", r"u_partition\d/"),
        ("output ports", r"^(bin_|reg_|scan_out)"),
    ],
}


def read_table(path):
    """Return {pin: (setup, hold)}, None for an unconstrained side"""
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SystemExit("%s:%d: unparsed line %r" % (path, number, line))
            values = [None if text == "INF" else float(text) for text in fields[1:]]
            table[fields[0]] = values
    if not table:
        raise SystemExit("%s: no endpoints" % path)
    return table


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in GROUPS:
        raise SystemExit(__doc__)
    level = sys.argv[1]
    rules = [(name, re.compile(pattern)) for name, pattern in GROUPS[level]]
    slow = read_table(sys.argv[2])
    fast = read_table(sys.argv[3])

    def group_of(pin):
        for name, pattern in rules:
            if pattern.search(pin):
                return name
        return "other"

    # Collect each group's worst slack and failing endpoints
    rows = {}
    for pin in set(slow) | set(fast):
        row = rows.setdefault(group_of(pin), [None, 0, None, 0, 0])
        row[4] += 1
        setup = slow.get(pin, [None, None])[0]
        hold = fast.get(pin, [None, None])[1]
        if setup is not None:
            row[0] = setup if row[0] is None else min(row[0], setup)
            row[1] += setup < 0
        if hold is not None:
            row[2] = hold if row[2] is None else min(row[2], hold)
            row[3] += hold < 0

    def figure(value):
        return "-" if value is None else "%.1f" % value

    print("%-34s %10s %8s %10s %8s %9s" % ("group", "setup", "failing", "hold", "failing", "endpoints"))
    for name, row in sorted(rows.items(), key=lambda item: item[1][0] if item[1][0] is not None else 1e9):
        print("%-34s %10s %8d %10s %8d %9d" % (name, figure(row[0]), row[1], figure(row[2]), row[3], row[4]))


if __name__ == "__main__":
    main()
