#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level"""

import argparse
import gzip
import re
import sys

# Targets from the specification
STARTING_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.03
MAX_CHANNEL_UM = 12.0
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.02

LEVELS = {
    "depth_partition": {
        "sides": [("dl_", "W"), ("ub_", "W"), ("fw_", "E"), ("bin_", "E"),
                  ("clk", "N"), ("rst", "N"), ("side", "N"), ("scan_", "N")],
        "partners": [("dl_", "fw_"), ("ub_", "bin_")],
        "top_signal_layer": 6,
        "top_supply_layer": 6,
        "chains": 4,
        "utilization": STARTING_UTILIZATION,
    },
    "kilim_dpu": {
        "sides": [("smp_", "W"), ("bin_", "E"), ("reg_", "N"), ("clk", "N"),
                  ("rst_n", "N"), ("scan_", "N"), ("test_mode", "N")],
        "partners": [],
        "top_signal_layer": 7,
        "top_supply_layer": 9,
        "chains": 36,
        "utilization": None,
    },
}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


class Library:
    def __init__(self):
        self.size = {}
        self.macro_class = {}
        self.pins = {}
        self.pin_layers = {}
        self.sites = {}

    def read(self, path):
        macro = None
        site = None
        pin = None
        in_port = False
        with open_text(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    macro = words[1]
                    self.pins[macro] = {}
                    self.pin_layers[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    self.macro_class[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    self.pins[macro][pin] = "INPUT"
                    self.pin_layers[macro][pin] = set()
                elif words[0] == "DIRECTION" and pin is not None:
                    self.pins[macro][pin] = words[1]
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "LAYER" and pin is not None and in_port:
                    self.pin_layers[macro][pin].add(words[1])
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                        in_port = False
                    elif words[1] == macro:
                        macro = None
                elif words[0] == "END":
                    in_port = False


class Design:
    """The parts of a DEF that the targets need"""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.wire_layers = set()
        self.blockages = []
        self.core = None
        self.read(path)

    def read(self, path):
        with open_text(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if units:
            self.units = float(units.group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise SystemExit("FAIL: no DIEAREA in " + path)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.read_rows(text)
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_nets(self.section(text, "NETS"))
        special = self.section(text, "SPECIALNETS")
        self.special_layers = set(re.findall(r"\b(M\d+)\b", special))
        self.read_blockages(self.section(text, "BLOCKAGES"))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    def read_rows(self, text):
        boxes = []
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = row.groups()
            x, y = int(x) / self.units, int(y) / self.units
            width = int(count_x) * int(step_x) / self.units
            height = int(count_y) * int(step_y) / self.units
            boxes.append((x, y, x + width, y + height, site))
        if boxes:
            self.row_boxes = boxes
            self.core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                         max(box[2] for box in boxes), max(box[3] for box in boxes))

    def read_components(self, body):
        for record in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", record)
            if not match:
                continue
            name, master = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
            halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", record)
            entry = {"master": master, "placed": place is not None}
            if place:
                entry["x"] = int(place.group(2)) / self.units
                entry["y"] = int(place.group(3)) / self.units
                entry["orient"] = place.group(4)
            if halo:
                entry["halo"] = [int(value) / self.units for value in halo.groups()]
            self.components[name] = entry

    def read_pins(self, body):
        for record in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
            if not match:
                continue
            name = match.group(1)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", record)
            use = re.search(r"\+\s+USE\s+(\S+)", record)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
            }

    def read_nets(self, body):
        for record in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)", record)
            if not match:
                continue
            name = match.group(1)
            head = record.split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", record):
                self.wire_layers.add(layer)

    def read_blockages(self, body):
        for record in body.split(";"):
            if "PLACEMENT" not in record:
                continue
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
                self.blockages.append(tuple(int(value) / self.units for value in box))


def footprint(library, entry):
    width, height = library.size[entry["master"]]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Checker:
    def __init__(self, level, library, placed, floorplan):
        self.level = level
        self.targets = LEVELS[level]
        self.library = library
        self.placed = placed
        self.floorplan = floorplan
        self.failures = 0

    def report(self, ok, item, detail):
        print("%s %-22s %s" % ("pass" if ok else "FAIL", item, detail))
        if not ok:
            self.failures += 1

    def blocks(self, design):
        result = {}
        for name, entry in design.components.items():
            kind = self.library.macro_class.get(entry["master"])
            if kind is None:
                raise SystemExit("FAIL: master %s of %s is in no LEF" % (entry["master"], name))
            if kind.startswith("BLOCK"):
                result[name] = entry
        return result

    def check_outline(self):
        x0, y0, x1, y1 = self.placed.die
        width, height = x1 - x0, y1 - y0
        if self.level == "kilim_dpu":
            ratio = width / height
            self.report(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO, "outline",
                        "%.1f x %.1f um, ratio %.3f against %.1f" % (width, height, ratio, ASPECT_RATIO))
        else:
            self.report(width > height, "outline",
                        "%.1f x %.1f um, west and east the short edges" % (width, height))

    def check_utilization(self):
        if self.targets["utilization"] is None:
            self.report(True, "starting utilization", "no target at this level")
            return
        if self.floorplan.core is None:
            self.report(False, "starting utilization", "no rows in the floorplan")
            return
        x0, y0, x1, y1 = self.floorplan.core
        top_site = max(self.floorplan.row_boxes, key=lambda box: box[1])[4]
        y1 = max(y1, max(box[1] for box in self.floorplan.row_boxes) + self.library.sites.get(top_site, (0, 0))[1])
        core = (x1 - x0) * (y1 - y0)
        area = 0.0
        for entry in self.floorplan.components.values():
            width, height = self.library.size[entry["master"]]
            area += width * height
        utilization = area / core
        target = self.targets["utilization"]
        self.report(abs(utilization - target) <= UTILIZATION_TOLERANCE, "starting utilization",
                    "%.1f%% of the core (cells, taps and macros) against %.0f%%" % (100 * utilization, 100 * target))

    def check_pins(self):
        x0, y0, x1, y1 = self.placed.die
        tolerance = 0.5
        misplaced = []
        unmatched = []
        for name, pin in self.placed.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            base = name.split("[")[0]
            side = None
            for prefix, wanted in self.targets["sides"]:
                if base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
                    side = wanted
                    break
            if side is None:
                unmatched.append(name)
                continue
            if pin["x"] is None:
                misplaced.append(name + " (unplaced)")
                continue
            actual = {"W": abs(pin["x"] - x0) <= tolerance, "E": abs(pin["x"] - x1) <= tolerance,
                      "N": abs(pin["y"] - y1) <= tolerance, "S": abs(pin["y"] - y0) <= tolerance}
            if not actual[side]:
                misplaced.append("%s not on %s" % (name, side))
            layer = layer_number(pin["layer"] or "")
            if layer == 0 or layer > self.targets["top_signal_layer"]:
                misplaced.append("%s on %s" % (name, pin["layer"]))
        self.report(not unmatched, "pin names", "%d pins without a side rule %s" % (len(unmatched), unmatched[:5]))
        self.report(not misplaced, "pin sides and layers", "%d misplaced %s" % (len(misplaced), misplaced[:5]))
        for west, east in self.targets["partners"]:
            apart = []
            count = 0
            for name, pin in self.placed.pins.items():
                if not name.startswith(west):
                    continue
                partner = self.placed.pins.get(east + name[len(west):])
                if partner is None:
                    continue
                count += 1
                if abs(partner["y"] - pin["y"]) > 0.001:
                    apart.append(name)
            self.report(count > 0 and not apart, "pin heights %s%s" % (west, east),
                        "%d pairs, %d at different heights %s" % (count, len(apart), apart[:5]))

    def check_macros(self):
        blocks = self.blocks(self.placed)
        if self.level == "depth_partition":
            bins = {name: entry for name, entry in blocks.items() if entry["master"] == "fakeregfile_128x64"}
            wrong = [name for name, entry in bins.items() if entry["orient"] not in ("N", "FN")]
            self.report(len(bins) == 16 and not wrong, "bin macro orientation",
                        "%d bin macros, %d not upright %s" % (len(bins), len(wrong), wrong[:4]))
            facing = 0
            for name, entry in bins.items():
                if entry["orient"] != "FN":
                    continue
                box = footprint(self.library, entry)
                partners = [other for other, candidate in bins.items()
                            if candidate["orient"] == "N" and abs(candidate["y"] - entry["y"]) < 1.0
                            and candidate["x"] > box[2]]
                if partners:
                    nearest = min(partners, key=lambda other: bins[other]["x"])
                    gap = bins[nearest]["x"] - box[2]
                    if gap >= 2.0:
                        facing += 1
            self.report(facing == 8, "bin macro pairs", "%d of 8 pairs face a logic column" % facing)
        else:
            parts = {name: entry for name, entry in blocks.items() if entry["master"] == "depth_partition"}
            wrong = [name for name, entry in parts.items() if entry["orient"] not in ("N", "FS")]
            self.report(len(parts) == 8 and not wrong, "partition orientation",
                        "%d partitions, %d mirrored east to west %s" % (len(parts), len(wrong), wrong[:4]))
            boxes = sorted(footprint(self.library, entry) for entry in parts.values())
            gaps = []
            for first in boxes:
                for second in boxes:
                    if second[0] >= first[2] and not (second[1] >= first[3] or first[1] >= second[3]):
                        gaps.append(second[0] - first[2])
                    if second[1] >= first[3] and not (second[0] >= first[2] or first[0] >= second[2]):
                        gaps.append(second[1] - first[3])
            nearest = {}
            for gap in gaps:
                nearest[round(gap, 3)] = True
            widest = min(gaps) if gaps else None
            channels = sorted(gap for gap in nearest)[:2]
            self.report(bool(channels) and max(channels) <= MAX_CHANNEL_UM, "channels",
                        "narrowest gaps %s um against at most %.0f" % (channels, MAX_CHANNEL_UM))
        x0, y0, x1, y1 = self.placed.die
        outside = [name for name, entry in blocks.items()
                   if not (x0 <= footprint(self.library, entry)[0] and footprint(self.library, entry)[2] <= x1
                           and y0 <= footprint(self.library, entry)[1] and footprint(self.library, entry)[3] <= y1)]
        self.report(not outside, "macros inside die", "%d outside %s" % (len(outside), outside[:4]))

    def check_keepouts(self):
        blocks = self.blocks(self.placed)
        zones = list(self.placed.blockages)
        for entry in blocks.values():
            box = footprint(self.library, entry)
            halo = entry.get("halo")
            if halo:
                zones.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
            else:
                zones.append(box)
        intruders = []
        for name, entry in self.placed.components.items():
            kind = self.library.macro_class.get(entry["master"], "")
            if kind.startswith("BLOCK") or not entry["placed"] or "WELLTAP" in kind:
                continue
            box = footprint(self.library, entry)
            if any(overlap(box, zone) for zone in zones):
                intruders.append(name)
        halos = sum(1 for entry in blocks.values() if entry.get("halo"))
        self.report(not intruders, "keep-outs",
                    "%d macros with halos, %d blockages, %d cells inside %s" % (halos, len(self.placed.blockages), len(intruders), intruders[:4]))

    def check_layers(self):
        top_signal = max([layer_number(layer) for layer in self.placed.wire_layers] or [0])
        top_supply = max([layer_number(layer) for layer in self.placed.special_layers] or [0])
        self.report(top_signal <= self.targets["top_signal_layer"], "signal layers",
                    "highest routed signal layer M%d, limit M%d" % (top_signal, self.targets["top_signal_layer"]))
        self.report(0 < top_supply <= self.targets["top_supply_layer"], "supply layers",
                    "highest supply layer M%d, limit M%d" % (top_supply, self.targets["top_supply_layer"]))

    def check_chains(self):
        design = self.placed
        driver = {}
        loads = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        driver[net] = ("PIN", pin)
                    else:
                        loads.setdefault(net, []).append(("PIN", pin))
                    continue
                master = design.components.get(instance, {}).get("master")
                direction = self.library.pins.get(master, {}).get(pin, "INPUT")
                if direction == "OUTPUT":
                    driver[net] = (instance, pin)
                else:
                    loads.setdefault(net, []).append((instance, pin))
        net_of = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                net_of[(instance, pin)] = net
        flops = [name for name, entry in design.components.items()
                 if re.match(r"(SDF|DFF|ASYNC_DFF)", entry["master"])]
        plain = [name for name in flops if not design.components[name]["master"].startswith("SDF")]
        self.report(flops and not plain, "scan flops",
                    "%d flip-flops, %d without scan %s" % (len(flops), len(plain), plain[:4]))

        # Find the next scan input or scan output behind a net, through repeaters
        def next_stops(net):
            found = []
            pending = [net]
            visited = set()
            while pending:
                current = pending.pop()
                if current in visited:
                    continue
                visited.add(current)
                for instance, pin in loads.get(current, []):
                    if instance == "PIN" and pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    elif instance != "PIN" and pin == "SI":
                        found.append((instance, pin))
                    elif instance != "PIN" and pin.startswith("scan_in") and \
                            self.library.macro_class.get(design.components[instance]["master"], "").startswith("BLOCK"):
                        found.append((instance, pin))
                    elif instance != "PIN" and re.match(r"(BUF|INV|HB|CKINV)", design.components[instance]["master"]):
                        output = net_of.get((instance, "Y"))
                        if output:
                            pending.append(output)
            return found

        # Follow each chain from its scan input
        seen = set()
        chains = []
        for port in sorted(design.pins):
            if not port.startswith("scan_in"):
                continue
            net = net_of.get(("PIN", port))
            length = 0
            ended = None
            blocks = 0
            while net is not None:
                stops = next_stops(net)
                if len(stops) != 1:
                    break
                instance, pin = stops[0]
                if instance == "PIN":
                    ended = pin
                    break
                if pin.startswith("scan_in"):
                    # A hardened block's own chains are checked at its level
                    net = net_of.get((instance, pin.replace("scan_in", "scan_out")))
                    blocks += 1
                    continue
                if instance in seen:
                    break
                seen.add(instance)
                length += 1
                net = net_of.get((instance, "QN")) or net_of.get((instance, "Q"))
            chains.append((port, length + blocks, ended))
        broken = [chain for chain in chains if chain[2] is None or chain[1] == 0]
        wanted = self.targets["chains"]
        self.report(len(chains) >= wanted and not broken, "scan chains",
                    "%d chains, lengths %s (a hardened block counts as one), %d broken %s" % (len(chains), [chain[1] for chain in chains], len(broken), broken[:3]))
        loose = [name for name in flops if name not in seen]
        self.report(not loose, "flops on chains", "%d of %d flip-flops on no chain %s" % (len(loose), len(flops), loose[:4]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--skip-chains", action="store_true", help="scan chains not stitched yet")
    args = parser.parse_args()

    library = Library()
    for path in args.lef:
        print("reading %s" % path)
        library.read(path)
    print("reading %s" % args.floorplan)
    floorplan = Design(args.floorplan)
    print("reading %s" % args.placed)
    placed = Design(args.placed)

    checker = Checker(args.level, library, placed, floorplan)
    checker.check_outline()
    checker.check_utilization()
    checker.check_pins()
    checker.check_macros()
    checker.check_keepouts()
    checker.check_layers()
    if args.skip_chains:
        checker.report(False, "scan chains", "not checked: chains are not stitched in this database")
    else:
        checker.check_chains()

    if checker.failures:
        print("FLOORPLAN CHECK FAIL: %d targets missed" % checker.failures)
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
