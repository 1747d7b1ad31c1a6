#!/usr/bin/env python3
"""Scan chain listing of a netlist"""

import argparse
import os
import re
import sys

TOKEN = re.compile(r"\s*(?:(\\\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S))")
RUNS_ON = re.compile(r"\\\S*$")
COMMENT = re.compile(r"(\\\S+)|//[^\n]*|/\*.*?\*/", re.S)

# Cells that a chain or a clock may pass, by the start of the kit's cell name
KINDS = (("BUF", "buffer"), ("HB", "buffer"), ("CKINV", "inverter"), ("INV", "inverter"),
         ("SDF", "flop"), ("ICG", "clock gate"))
OUTPUTS = {"buffer": ("Y",), "inverter": ("Y",), "flop": ("QN", "Q"), "clock gate": ("GCLK",)}
MAX_STEPS = 1000000

LEGEND = """\
# Flops are listed in shift order, position 1 next to the scan-in port, and every flop takes the rising edge of
# its chain's clock port. The inversion of a flop is 1 when the bit it holds reaches the next flop's SI pin, or the
# scan-out port, complemented. It counts the flop's own QN output and every inverter on the way, modulo 2.
# input_inversion counts the inverters from the scan-in port to the first flop's SI pin, modulo 2. parity is
# input_inversion plus the inversion of every flop, modulo 2, so the scan-out port gives the bit that entered at
# the scan-in port length clock edges earlier, complemented when parity is 1. Instance names are the netlist's
# without the Verilog escape, and a partition's flop at the top is named INSTANCE/FLOP.
"""


class TraceError(Exception):
    pass


def log(message):
    print("listing: " + message, flush=True)


def kind_of(master):
    for prefix, kind in KINDS:
        if master.startswith(prefix):
            return kind
    return None


class Netlist:
    """One flat module: its ports, its instances and the connections of every net."""

    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.ports = {}
        self.port_nets = {}
        self.ranges = {}
        self.masters = {}
        self.pins = {}
        self.nets = {}
        self.defined = set()
        self.read(path)

    def statements(self, text):
        pending = ""
        for piece in text.split(";"):
            piece = pending + piece
            # Keep a semicolon that sits inside an escaped name
            if "\\" in piece and RUNS_ON.search(piece):
                pending = piece + ";"
                continue
            pending = ""
            yield piece
        if pending.strip():
            raise TraceError("%s ends inside an escaped name" % self.path)

    def read(self, path):
        if not os.path.exists(path):
            raise TraceError("%s does not exist" % path)
        text = open(path).read()
        if "//" in text or "/*" in text:
            text = COMMENT.sub(lambda match: match.group(1) or " ", text)
        current = None
        found = False
        aliases = []
        for statement in self.statements(text):
            # Skip fill and tap cells, which have no pins
            if statement.endswith("()") and "module" not in statement:
                continue
            tokens = [next(value for value in match.groups() if value is not None)
                      for match in TOKEN.finditer(statement)]
            if not tokens:
                continue
            if tokens[0] == "endmodule":
                current = None
                tokens = tokens[1:]
                if not tokens:
                    continue
            if tokens[0] == "module":
                current = tokens[1]
                self.defined.add(current)
                found = found or current == self.module
                continue
            if current != self.module:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif tokens[0] == "assign":
                aliases.append(self.assignment(tokens))
            else:
                self.instance(tokens)
        if not found:
            raise TraceError("%s holds no module %s" % (path, self.module))
        for master in set(self.masters.values()):
            if master in self.defined:
                raise TraceError("%s is hierarchical (module %s), only flat netlists are traced" % (path, master))
        for left, right in aliases:
            self.alias(left, right)

    def declare(self, tokens):
        position = 1
        bits = None
        if position < len(tokens) and tokens[position] == "wire":
            position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] != ":" or tokens[position + 4] != "]":
                raise TraceError("unread declaration %s" % " ".join(tokens))
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            bits = list(range(msb, lsb + step, step))
            position += 5
        for name in tokens[position:]:
            if name == ",":
                continue
            name = name.lstrip("\\")
            if bits is not None:
                self.ranges[name] = bits
            if tokens[0] != "wire":
                for bit in (["%s[%d]" % (name, bit) for bit in bits] if bits is not None else [name]):
                    self.ports[bit] = tokens[0]
                    self.port_nets[bit] = bit
                    self.nets.setdefault(bit, []).append((None, bit))

    def expression(self, tokens):
        """Return the net of each bit of an expression, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise TraceError("unread concatenation %s" % " ".join(tokens))
            nets, part = [], []
            for token in tokens[1:-1] + [","]:
                if token == ",":
                    nets += self.expression(part)
                    part = []
                else:
                    part.append(token)
            return nets
        # Mark a constant with a leading space, which no name can hold
        if "'" in tokens[0]:
            return [" " + tokens[0]]
        name = tokens[0].lstrip("\\")
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return ["%s[%s]" % (name, tokens[2])]
        if len(tokens) == 1:
            if name in self.ranges:
                return ["%s[%d]" % (name, bit) for bit in self.ranges[name]]
            return [name]
        raise TraceError("unread connection %s" % " ".join(tokens))

    def instance(self, tokens):
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise TraceError("unread statement %s" % " ".join(tokens[:12]))
        master, name = tokens[0], tokens[1].lstrip("\\")
        if name in self.masters:
            raise TraceError("instance %s appears twice" % name)
        self.masters[name] = master
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise TraceError("unread connection of %s: %s" % (name, " ".join(tokens[position:position + 6])))
            pin = tokens[position + 1]
            depth, end = 0, position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                if depth == 0:
                    break
                end += 1
            nets = self.expression(tokens[position + 3:end])
            if len(nets) == 1 and tokens[position + 3] != "{":
                bits = [pin]
            else:
                bits = ["%s[%d]" % (pin, index) for index in range(len(nets) - 1, -1, -1)]
            for bit, net in zip(bits, nets):
                pins[bit] = net
                if not net.startswith(" "):
                    self.nets.setdefault(net, []).append((name, bit))
            position = end + 1
        self.pins[name] = pins

    def assignment(self, tokens):
        split = tokens.index("=")
        left, right = self.expression(tokens[1:split]), self.expression(tokens[split + 1:])
        if len(left) != len(right) or any(net.startswith(" ") for net in left):
            raise TraceError("unread assignment %s" % " ".join(tokens))
        return left, right

    def alias(self, left, right):
        # Merge each assigned net into its source, which then carries both names' connections
        for target, source in zip(left, right):
            if source.startswith(" "):
                raise TraceError("net %s is tied to the constant %s" % (target, source.strip()))
            for name, pin in self.nets.pop(target, []):
                if name is None:
                    self.port_nets[pin] = source
                    self.nets.setdefault(source, []).append((None, pin))
                else:
                    self.pins[name][pin] = source
                    self.nets.setdefault(source, []).append((name, pin))

    def driver(self, net, extra_outputs=None):
        """Return (instance, pin) of the one known driver of a net, instance None for a port."""
        if net.startswith(" "):
            raise TraceError("the path ends at the constant %s" % net.strip())
        connections = self.nets.get(net, [])
        drivers = []
        for name, pin in connections:
            if name is None:
                if self.ports.get(pin) == "input":
                    drivers.append((None, pin))
                continue
            kind = kind_of(self.masters[name])
            if kind and pin in OUTPUTS[kind]:
                drivers.append((name, pin))
            elif extra_outputs and (self.masters[name], pin) in extra_outputs:
                drivers.append((name, pin))
        if len(drivers) == 1:
            return drivers[0]
        if drivers:
            raise TraceError("net %s has %d drivers" % (net, len(drivers)))
        others = ", ".join("%s %s/%s" % (self.masters[name], name, pin) if name else "port %s" % pin
                           for name, pin in connections[:6])
        raise TraceError("net %s has no driver of a known cell type (connections: %s)" % (net, others or "none"))


def read_listing(path):
    """Read a listing and check that its chains agree with its own lengths and parities."""
    if not os.path.exists(path):
        raise TraceError("%s does not exist" % path)
    header = {}
    chains = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = "%s line %d" % (path, number)
        if fields[0] == "chain":
            values = dict(zip(fields[2::2], fields[3::2]))
            if len(fields) != 14 or sorted(values) != sorted(("scan_in", "scan_out", "clock", "length", "parity",
                                                                "input_inversion")):
                raise TraceError("%s: unread chain line" % where)
            try:
                chain = {"chain": int(fields[1]), "scan_in": values["scan_in"], "scan_out": values["scan_out"],
                         "clock": values["clock"], "length": int(values["length"]), "parity": int(values["parity"]),
                         "input_inversion": int(values["input_inversion"]), "flops": []}
            except ValueError:
                raise TraceError("%s: unread chain line" % where)
            chains.append(chain)
        elif fields[0].isdigit() and len(fields) == 3 and fields[2] in ("0", "1") and chains:
            flops = chains[-1]["flops"]
            if int(fields[0]) != len(flops) + 1:
                raise TraceError("%s: flop at position %s, expected %d" % (where, fields[0], len(flops) + 1))
            flops.append((fields[1], int(fields[2])))
        elif len(fields) == 2 and not chains and fields[0] not in header:
            header[fields[0]] = fields[1]
        else:
            raise TraceError("%s: unread line" % where)
    for key in ("level", "revision", "netlist", "generator", "chains"):
        if key not in header:
            raise TraceError("%s: no %s in the header" % (path, key))
    if not header["chains"].isdigit():
        raise TraceError("%s: unread chain count %s" % (path, header["chains"]))
    if [chain["chain"] for chain in chains] != list(range(int(header["chains"]))):
        raise TraceError("%s: chains %s, expected 0 to %d" % (path, [chain["chain"] for chain in chains],
                                                               int(header["chains"]) - 1))
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            raise TraceError("%s: chain %d has length %d in its header and %d flops" %
                             (path, chain["chain"], chain["length"], len(chain["flops"])))
        parity = (chain["input_inversion"] + sum(inversion for _, inversion in chain["flops"])) % 2
        if parity != chain["parity"]:
            raise TraceError("%s: chain %d has parity %d in its header and %d from its flops" %
                             (path, chain["chain"], chain["parity"], parity))
    return header, chains


class Tracer:
    def __init__(self, netlist, partition=None):
        self.netlist = netlist
        self.partition = partition
        self.clocks = {}
        self.partition_outputs = set()
        if partition:
            for chain in partition[1]:
                self.partition_outputs.add((partition[0]["level"], chain["scan_out"]))

    def clock(self, net):
        """Return the clock port behind a net, and 1 when the way from it inverts."""
        path = []
        seen = set()
        while net not in self.clocks:
            if net in seen or len(seen) > MAX_STEPS:
                raise TraceError("clock net %s loops" % net)
            seen.add(net)
            name, pin = self.netlist.driver(net)
            if name is None:
                self.clocks[net] = (pin, 0)
                break
            master = self.netlist.masters[name]
            kind = kind_of(master)
            path.append((net, kind == "inverter"))
            if kind in ("buffer", "inverter"):
                net = self.netlist.pins[name].get("A")
            elif kind == "clock gate":
                net = self.netlist.pins[name].get("CLK")
            else:
                raise TraceError("clock net %s is driven by %s %s, not a clock cell" % (path[0][0], master, name))
            if net is None:
                raise TraceError("%s %s on a clock path has no input" % (master, name))

        # Remember every net on the way
        port, inversion = self.clocks[net]
        for step, inverts in reversed(path):
            inversion ^= inverts
            self.clocks[step] = (port, inversion)
        return (port, inversion)

    def flop_clock(self, name, pin="CLK"):
        net = self.netlist.pins[name].get(pin)
        if net is None:
            raise TraceError("%s has no %s connection" % (name, pin))
        port, inversion = self.clock(net)
        if inversion:
            raise TraceError("%s takes the falling edge of %s" % (name, port))
        return port

    def chain(self, scan_out, owner, used_chains):
        """Walk back from a scan-out port to its scan-in port, and return the chain in shift order."""
        netlist = self.netlist
        elements = []
        clocks = set()
        carry = 0
        net = netlist.port_nets[scan_out]
        seen = set()
        while True:
            if net in seen or len(seen) > MAX_STEPS:
                raise TraceError("the chain to %s loops at net %s" % (scan_out, net))
            seen.add(net)
            name, pin = netlist.driver(net, self.partition_outputs)
            if name is None:
                scan_in = pin
                break
            master = netlist.masters[name]
            kind = kind_of(master)
            pins = netlist.pins[name]
            if kind == "buffer":
                net = pins.get("A")
            elif kind == "inverter":
                carry += 1
                net = pins.get("A")
            elif kind == "flop":
                if name in owner:
                    if owner[name] == scan_out:
                        raise TraceError("the chain to %s loops at %s" % (scan_out, name))
                    raise TraceError("%s is on the chains to %s and %s" % (name, owner[name], scan_out))
                owner[name] = scan_out
                elements.append((name, (carry + (pin == "QN")) % 2))
                clocks.add(self.flop_clock(name))
                carry = 0
                net = pins.get("SI")
                if net is None:
                    raise TraceError("%s has no SI connection" % name)
            elif self.partition and master == self.partition[0]["level"]:
                chain = next(chain for chain in self.partition[1] if chain["scan_out"] == pin)
                key = (name, chain["chain"])
                if key in used_chains:
                    raise TraceError("%s chain %d is on the chains to %s and %s" %
                                     (name, chain["chain"], used_chains[key], scan_out))
                used_chains[key] = scan_out
                flops = ["%s/%s" % (name, flop) for flop, _ in chain["flops"]]
                inversions = [inversion for _, inversion in chain["flops"]]
                inversions[-1] = (inversions[-1] + carry) % 2
                for flop, inversion in reversed(list(zip(flops, inversions))):
                    if flop in owner:
                        raise TraceError("%s is on the chains to %s and %s" % (flop, owner[flop], scan_out))
                    owner[flop] = scan_out
                    elements.append((flop, inversion))
                clocks.add(self.flop_clock(name, chain["clock"]))
                carry = chain["input_inversion"]
                net = pins.get(chain["scan_in"])
                if net is None:
                    raise TraceError("%s has no %s connection" % (name, chain["scan_in"]))
            else:
                raise TraceError("the chain to %s passes %s %s, a cell type the listing does not know" %
                                 (scan_out, master, name))
            if net is None:
                raise TraceError("%s %s on the chain to %s has no input" % (master, name, scan_out))
        if not elements:
            raise TraceError("the chain from %s to %s holds no flop" % (scan_in, scan_out))
        if len(clocks) != 1:
            raise TraceError("the chain to %s has flops on clocks %s" % (scan_out, ", ".join(sorted(clocks))))
        elements.reverse()
        parity = (carry + sum(inversion for _, inversion in elements)) % 2
        return {"scan_in": scan_in, "scan_out": scan_out, "clock": clocks.pop(), "length": len(elements),
                "parity": parity, "input_inversion": carry % 2, "flops": elements}

    def trace(self):
        netlist = self.netlist
        outputs = sorted((port for port, direction in netlist.ports.items()
                          if direction == "output" and port.startswith("scan_out[")),
                         key=lambda port: int(port[9:-1]))
        inputs = [port for port, direction in netlist.ports.items()
                  if direction == "input" and port.startswith("scan_in[")]
        if not outputs or len(inputs) != len(outputs):
            raise TraceError("%s has %d scan_in and %d scan_out ports" % (netlist.module, len(inputs), len(outputs)))
        owner = {}
        used_chains = {}
        chains = []
        for number, scan_out in enumerate(outputs):
            if scan_out != "scan_out[%d]" % number:
                raise TraceError("scan-out ports are not numbered from 0 (%s)" % scan_out)
            try:
                chain = self.chain(scan_out, owner, used_chains)
            except TraceError as error:
                raise TraceError("chain %d: %s" % (number, error))
            if chain["scan_in"] != "scan_in[%d]" % number:
                raise TraceError("the chain to %s starts at %s" % (scan_out, chain["scan_in"]))
            chain["chain"] = number
            chains.append(chain)
            log("chain %d, %s to %s, clock %s, %d flops, parity %d" %
                (number, chain["scan_in"], scan_out, chain["clock"], chain["length"], chain["parity"]))

        # Check that every scan flop and every partition chain is on a chain
        loose = sorted(name for name, master in netlist.masters.items()
                       if kind_of(master) == "flop" and name not in owner)
        if loose:
            raise TraceError("%d scan flops are on no chain, %s" % (len(loose), ", ".join(loose[:3])))
        if self.partition:
            for name, master in sorted(netlist.masters.items()):
                if master != self.partition[0]["level"]:
                    continue
                for chain in self.partition[1]:
                    if (name, chain["chain"]) not in used_chains:
                        raise TraceError("%s chain %d is on no chain" % (name, chain["chain"]))
        return chains


def write_listing(path, header, chains):
    lines = ["# Scan chains of %s, revision %s" % (header["level"], header["revision"])]
    lines += ["%s %s" % item for item in header.items()]
    lines += ["chains %d" % len(chains), "#", LEGEND.rstrip("\n"), "#",
              "# chain NUMBER scan_in PORT scan_out PORT clock PORT length FLOPS parity P input_inversion I",
              "# POSITION INSTANCE INVERSION"]
    for chain in chains:
        lines.append("chain %d scan_in %s scan_out %s clock %s length %d parity %d input_inversion %d" %
                     (chain["chain"], chain["scan_in"], chain["scan_out"], chain["clock"], chain["length"],
                      chain["parity"], chain["input_inversion"]))
        lines += ["%d %s %d" % (position, name, inversion)
                  for position, (name, inversion) in enumerate(chain["flops"], 1)]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--level", required=True, help="module to trace")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--database", help="database that the netlist was written from")
    parser.add_argument("--partition-listing", help="listing of the partition that the level holds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        # Read the partition's chains
        partition = None
        if args.partition_listing:
            log("reading %s" % args.partition_listing)
            partition = read_listing(args.partition_listing)
            if partition[0]["revision"] != args.revision:
                raise TraceError("%s is of revision %s, not %s" % (args.partition_listing, partition[0]["revision"],
                                                                   args.revision))

        # Read the netlist
        log("reading %s" % args.netlist)
        netlist = Netlist(args.netlist, args.level)
        if partition and partition[0]["level"] not in netlist.masters.values():
            raise TraceError("%s holds no instance of %s" % (args.netlist, partition[0]["level"]))

        # Trace every chain
        chains = Tracer(netlist, partition).trace()
    except TraceError as error:
        log("FAIL: %s" % error)
        return 1

    # Write the listing
    header = {"level": args.level, "revision": args.revision, "netlist": args.netlist}
    if args.database:
        header["database"] = args.database
    if args.partition_listing:
        header["partition"] = args.partition_listing
    header["generator"] = "scripts/scan_listing.py"
    write_listing(args.out, header, chains)
    log("wrote %s, %d chains of %d to %d flops" % (args.out, len(chains), min(c["length"] for c in chains),
                                                    max(c["length"] for c in chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
