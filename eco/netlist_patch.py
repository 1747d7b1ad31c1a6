#!/usr/bin/env python3
"""Functional patch between two synthesized netlists"""

import argparse
import collections
import gzip
import random
import re

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){},;.:\[\]]")


def read_liberty(paths):
    """Boolean functions of the combinational cells: {cell: {pin: function}}; sequential cells map to None"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {}
                    continue
                if cell is None or cells[cell] is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cells[cell] = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cells[cell][pin] = match.group(1)
    return cells


def compile_function(text):
    """A Liberty function as a Python function of a dict of pin values"""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", expression)
    expression = re.sub(r"(?<![\w'])([01])(?![\w'])", lambda match: "MASK" if match.group(1) == "1" else "0", expression)
    return eval("lambda values: (%s) & MASK" % expression, {"MASK": MASK})


def read_lef_pins(paths):
    """Direction of every macro pin: {master: {pin: 'INPUT' or 'OUTPUT'}}"""
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


class Netlist:
    """A flat gate-level module with its nets simulated on random patterns"""

    def __init__(self, path, lef_pins, functions):
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.functions = functions
        for statement in text.split(");", 1)[1].split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] == "endmodule":
                continue
            if tokens[0] in ("input", "output", "wire"):
                self._declare(tokens)
            elif tokens[0] == "assign":
                raise SystemExit("eco: assign statements are not handled (%s)" % path)
            else:
                self._instance(tokens, lef_pins)
        for port in self.inputs:
            self.driver[port] = ("PORT", port)
        self.values = {}

    def _declare(self, tokens):
        rest = tokens[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            name = name.lstrip("\\")
            self.widths[name] = width
            if tokens[0] == "input":
                self.inputs.extend(self.bits(name))
            elif tokens[0] == "output":
                self.outputs.extend(self.bits(name))

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def _expression(self, tokens):
        bits = []
        for token in tokens:
            if token in "{},":
                continue
            if "'" in token:
                bits.extend(constant_bits(token))
            elif token.startswith("\\"):
                bits.append(token[1:])
            elif "[" in token:
                bits.append(re.sub(r"\s+", "", token))
            else:
                bits.extend(self.bits(token))
        return bits

    def _instance(self, tokens, lef_pins):
        master, name = tokens[0], tokens[1].lstrip("\\")
        directions = lef_pins.get(master)
        if directions is None:
            raise SystemExit("eco: no LEF for %s" % master)
        pins = []
        index = 3
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            depth = 0
            end = index + 3
            while end < len(tokens) and not (tokens[end] == ")" and depth == 0):
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            nets = self._expression(tokens[index + 3:end])
            if len(nets) == 1 and pin in directions:
                pins.append((pin, nets[0]))
            else:
                pins.extend(("%s[%d]" % (pin, len(nets) - 1 - bit), net) for bit, net in enumerate(nets))
            index = end + 1
        self.masters[name] = master
        self.pins[name] = pins
        for pin, net in pins:
            direction = directions.get(pin)
            if direction is None:
                raise SystemExit("eco: %s has no pin %s" % (master, pin))
            if direction == "OUTPUT":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def is_source(self, name):
        """Registers, clock gates and macros, whose outputs start the patterns"""
        return self.functions.get(self.masters[name]) is None

    def is_output(self, name, pin, net):
        return self.driver.get(net) == (name, pin)

    def inputs_of(self, name):
        return [(pin, net) for pin, net in self.pins[name] if not self.is_output(name, pin, net)]

    def value(self, net):
        """Pattern of a net, from random patterns at ports, registers and macros named alike in both netlists"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, missing = self._evaluate(current)
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def _evaluate(self, net):
        if net.startswith("1'b"):
            return (MASK if net.endswith("1") else 0), []
        driver = self.driver.get(net)
        if driver is None:
            return random.Random("undriven " + net).getrandbits(PATTERNS), []
        name, pin = driver
        if name == "PORT" or self.is_source(name):
            return random.Random("%s/%s" % driver).getrandbits(PATTERNS), []
        inputs = self.inputs_of(name)
        missing = [n for _, n in inputs if n not in self.values]
        if missing:
            return None, missing
        function = self.functions[self.masters[name]].get(pin)
        if function is None:
            raise SystemExit("eco: %s/%s has no function" % (self.masters[name], pin))
        return function({p: self.values[n] for p, n in inputs}), []


def main():
    parser = argparse.ArgumentParser(description="Write the cells and connections that turn the old netlist into the new one")
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="patch, one tab-separated command a line")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_SL")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_SL")
    parser.add_argument("--choice-cell", default="AO22x2_ASAP7_75t_SL")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_L")
    args = parser.parse_args()

    # Read both netlists
    lef_pins = read_lef_pins(args.lef)
    functions = {}
    for cell, pins in read_liberty(args.liberty).items():
        functions[cell] = None if pins is None else {pin: compile_function(text) for pin, text in pins.items()}
    print("eco: reading %s and %s" % (args.old, args.new))
    old = Netlist(args.old, lef_pins, functions)
    new = Netlist(args.new, lef_pins, functions)

    # Index the old nets by pattern
    # A net that is nearly constant on random patterns can't be told from others, so it never ends a cone.
    old_net_of = {}
    for net in sorted(old.driver):
        pattern = old.value(net)
        ones = bin(pattern).count("1")
        if PATTERNS // 100 < ones < PATTERNS - PATTERNS // 100:
            old_net_of.setdefault(pattern, net)

    # Compare the inputs of registers and macros, and the output ports
    changed = []
    added = []
    for name in sorted(new.masters):
        if not new.is_source(name):
            continue
        if name not in old.masters:
            added.append(name)
            continue
        old_pins = dict(old.pins[name])
        for pin, net in new.inputs_of(name):
            if pin not in old_pins:
                raise SystemExit("eco: %s/%s is new" % (name, pin))
            if new.value(net) != old.value(old_pins[pin]):
                changed.append((name, pin, net))
    removed = sorted(name for name in old.masters if old.is_source(name) and name not in new.masters)
    if removed:
        raise SystemExit("eco: registers removed in the new netlist: %s" % " ".join(removed))
    for port in new.outputs:
        if new.value(port) != old.value(port):
            changed.append(("PORT", port, port))

    # Patch each changed input at the input itself where an added register selects between the old value and a net
    # that exists already (or a constant). The rest take their cones from the new netlist.
    old_under = {}
    selects = []
    for name in added:
        for pin, net in new.pins[name]:
            if new.is_output(name, pin, net):
                inverted = pin.startswith("Q") and pin.endswith("N")
                value = new.value(net) ^ (MASK if inverted else 0)
                selects.append((name, pin, net, inverted, value))
    for _, _, _, _, value in selects:
        table = old_under[value] = {}
        total = bin(value).count("1")
        for net in sorted(old.driver):
            part = old.value(net) & value
            ones = bin(part).count("1")
            if total // 100 < ones < total - total // 100:
                table.setdefault(part, net)

    rectified = []
    copied = []
    for name, pin, net in changed:
        target = new.value(net)
        before = old.value(dict(old.pins[name])[pin]) if name != "PORT" else old.value(net)
        form = None
        for select in selects:
            value = select[4]
            if (target ^ before) & ~value & MASK:
                continue
            chosen = target & value
            if chosen == 0:
                form = (select, "clear", None)
            elif chosen == value:
                form = (select, "set", None)
            elif chosen in old_under[value]:
                form = (select, "choose", old_under[value][chosen])
            if form:
                break
        if form and name != "PORT":
            rectified.append((name, pin, form))
        else:
            copied.append((name, pin, net))

    # Collect the copied cones back to nets that the old netlist has
    cells = []
    stack = [net for _, _, net in copied]
    for name in added:
        stack.extend(net for pin, net in new.inputs_of(name) if pin != "CLK")
    while stack:
        net = stack.pop()
        if new.value(net) in old_net_of or net.startswith("1'b"):
            continue
        driver = new.driver.get(net)
        if driver is None or driver[0] == "PORT":
            raise SystemExit("eco: %s has no driver in the new netlist" % net)
        name = driver[0]
        if name in cells or new.is_source(name):
            continue
        cells.append(name)
        stack.extend(n for _, n in new.inputs_of(name))
    cells.sort()

    # Refer to an old net by its driver and one load, and to a new one by its name
    new_nets = {}

    def reference(net):
        if net.startswith("1'b"):
            return ["const", net[-1]]
        pattern = new.value(net)
        if pattern in old_net_of:
            return old_reference(old_net_of[pattern])
        if net not in new_nets:
            new_nets[net] = "%snet_%d" % (args.prefix, len(new_nets))
        return ["new", new_nets[net]]

    def old_reference(old_net):
        driver = old.driver[old_net]
        if driver[0] == "PORT":
            return ["port", driver[1]]
        load = (old.loads.get(old_net) or [("-", "-")])[0]
        return ["old", driver[0], driver[1], load[0], load[1]]

    # Write the patch
    lines = []
    names = {}
    for index, name in enumerate(cells):
        names[name] = "%scell_%d" % (args.prefix, index)
        lines.append(["cell", names[name], new.masters[name]])
    for name in added:
        names[name] = name
        clock = dict(new.pins[name]).get("CLK")
        siblings = [load for load in old.loads.get(old_net_of.get(new.value(clock), ""), [])
                    if old.is_source(load[0]) and load[1] == "CLK"] if clock else []
        if not siblings:
            raise SystemExit("eco: no old register shares the clock of %s" % name)
        lines.append(["register", name, new.masters[name], siblings[0][0]])
    for name in cells + added:
        for pin, net in new.inputs_of(name):
            if not (name in added and pin == "CLK"):
                lines.append(["connect", names[name], pin] + reference(net))
    for name, pin, net in copied:
        if name == "PORT":
            lines.append(["port", pin] + reference(net))
        else:
            lines.append(["reconnect", name, pin] + reference(net))

    # Build the selects at the changed inputs
    # A clear takes AND2 with the register's inverted output, a choice AO22 with both polarities.
    polarity_nets = {}

    def select_net(select, positive):
        register, pin, net, inverted, _ = select
        reference(net)
        key = (register, positive)
        if key not in polarity_nets:
            if positive == (not inverted):
                polarity_nets[key] = new_nets[net]
            else:
                inverter = "%sselect_inverter_%d" % (args.prefix, len(polarity_nets))
                polarity_nets[key] = "%sselect_%s" % (args.prefix, "high" if positive else "low")
                lines.append(["cell", inverter, args.inverter])
                lines.append(["connect", inverter, "A", "new", new_nets[net]])
                lines.append(["drive", inverter, "Y", "new", polarity_nets[key]])
        return ["new", polarity_nets[key]]

    for index, (name, pin, (select, kind, choice)) in enumerate(rectified):
        cell = "%sselect_%d" % (args.prefix, index)
        output = "%sselect_net_%d" % (args.prefix, index)
        if kind == "clear":
            lines.append(["cell", cell, args.and_cell])
            lines.append(["connect", cell, "A", "pin", name, pin])
            lines.append(["connect", cell, "B"] + select_net(select, False))
        elif kind == "set":
            lines.append(["cell", cell, args.or_cell])
            lines.append(["connect", cell, "A", "pin", name, pin])
            lines.append(["connect", cell, "B"] + select_net(select, True))
        else:
            lines.append(["cell", cell, args.choice_cell])
            lines.append(["connect", cell, "A1"] + select_net(select, True))
            lines.append(["connect", cell, "A2"] + old_reference(choice))
            lines.append(["connect", cell, "B1"] + select_net(select, False))
            lines.append(["connect", cell, "B2", "pin", name, pin])
        lines.append(["drive", cell, "Y", "new", output])
        lines.append(["reconnect", name, pin, "new", output])

    for name in cells + added:
        for pin, net in new.pins[name]:
            if new.is_output(name, pin, net) and net in new_nets:
                lines.append(["drive", names[name], pin, "new", new_nets[net]])
    with open(args.out, "w") as handle:
        for line in lines:
            handle.write("\t".join(line) + "\n")

    # Report the patch
    registers = sorted({name for name, _, _ in changed if name != "PORT"})
    print("eco: %d inputs changed on %d registers and macros, %d registers added" % (len(changed), len(registers), len(added)))
    kinds = collections.Counter(kind for _, _, (_, kind, _) in rectified)
    print("eco: %d inputs patched at the register (%s), %d by cones of %d cells from the new netlist"
          % (len(rectified), ", ".join("%s %d" % item for item in sorted(kinds.items())), len(copied), len(cells)))
    groups = collections.Counter(re.sub(r"\[\d+\]", "[]", name.split("$")[0]) for name in registers)
    for group, count in sorted(groups.items()):
        print("eco: changed %s (%d)" % (group, count))
    for name in added:
        print("eco: new register %s" % name)
    kinds = collections.Counter(new.masters[name] for name in cells)
    print("eco: cells " + ", ".join("%s %d" % item for item in sorted(kinds.items())))
    print("eco: wrote %s" % args.out)


if __name__ == "__main__":
    main()
