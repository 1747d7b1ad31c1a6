#!/usr/bin/env python3
"""Scan chain trace through repair buffers"""

import argparse
import re
import sys

from check_floorplan import Design, Library

REPEATER = re.compile(r"(BUF|INV|HB|CKINV)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True)
    args = parser.parse_args()

    library = Library()
    for path in args.lef:
        library.read(path)
    print("trace: reading %s" % args.layout)
    design = Design(args.layout)

    # Map each net to its loads and each pin to its net
    loads = {}
    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if design.pins.get(pin, {}).get("direction") != "INPUT":
                    loads.setdefault(net, []).append((instance, pin))
                continue
            master = design.components.get(instance, {}).get("master")
            if library.pins.get(master, {}).get(pin, "INPUT") != "OUTPUT":
                loads.setdefault(net, []).append((instance, pin))

    # Find the next scan input or scan output behind a net, through repeaters only
    def next_stop(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif instance != "PIN" and pin == "SI":
                    found.append((instance, pin))
                elif instance != "PIN" and REPEATER.match(design.components[instance]["master"]):
                    output = net_of.get((instance, "Y"))
                    if output:
                        pending.append(output)
        return found

    flops = [name for name, entry in design.components.items() if entry["master"].startswith("SDF")]
    visited = set()
    failures = 0
    for chain in range(args.chains):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        ending = None
        while net is not None:
            stops = next_stop(net)
            if len(stops) != 1:
                ending = "forks into %d stops" % len(stops) if stops else "ends without a stop"
                break
            instance, pin = stops[0]
            if instance == "PIN":
                ending = pin
                break
            if instance in visited:
                ending = "loops at %s" % instance
                break
            visited.add(instance)
            length += 1
            net = net_of.get((instance, "QN"))
        ok = ending == "scan_out[%d]" % chain
        failures += not ok
        print("trace: chain %d %s, %d flops, to %s" % (chain, "pass" if ok else "FAIL", length, ending))
    loose = [name for name in flops if name not in visited]
    failures += bool(loose)
    print("trace: %d of %d scan flops on no chain %s" % (len(loose), len(flops), loose[:3]))
    print("TRACE %s" % ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
