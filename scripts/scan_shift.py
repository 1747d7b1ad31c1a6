#!/usr/bin/env python3
"""Scan shift through every chain"""

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

from scan_listing import TraceError, read_listing

KIT_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
MACRO_MODELS = ["models/fakeregfile_128x64.sv", "models/fakeram7_256x32.sv"]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+|logic\s+)?(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

# The kit's clock gate has no Liberty function, so its model is written here.
# The enable is held by a latch while the clock is high.
CLOCK_GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def log(message):
    print("scan: " + message, flush=True)


def module_ports(netlist, top):
    """Return (direction, msb, lsb, name) for each port of module top."""
    text = open(netlist).read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise SystemExit("no module %s in %s" % (top, netlist))
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for direction, _, msb, lsb, name in PORT.findall(body):
        ports.append((direction, int(msb) if msb else None, int(lsb) if lsb else None, name))
    return ports


def cell_models(work, netlists):
    """Write cell models from the kit's Liberty functions, plus what Liberty leaves out."""
    library_dir = os.path.join(work, "liberty")
    os.makedirs(library_dir, exist_ok=True)
    libraries = []
    for pattern in ("asap7sc7p5t_*_LVT_TT_nldm_2*.lib*", "asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*"):
        for path in sorted(glob.glob(os.path.join(KIT_LIB, pattern))):
            if "_SRAM_" in path or "_RVT_" in path:
                continue
            target = os.path.join(library_dir, os.path.basename(path).replace(".gz", ""))
            if not os.path.exists(target):
                opener = gzip.open if path.endswith(".gz") else open
                with opener(path, "rb") as source, open(target, "wb") as sink:
                    shutil.copyfileobj(source, sink)
            libraries.append(target)
    models = os.path.join(work, "kit_cells.v")
    commands = "".join("read_liberty -ignore_miss_func %s; " % path for path in libraries)
    subprocess.run(["yosys", "-q", "-p", commands + "write_verilog -noattr " + models],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"))

    # Add the clock gates and the cells without function
    known = set(re.findall(r"^module\s+(\w+)", open(models).read(), re.M))
    extra = []
    used = set()
    for netlist in netlists:
        for master, _, pins in INSTANCE.findall(open(netlist).read()):
            used.add((master, not pins.strip()))
    for master, empty in sorted(used):
        if master in known or master in ("module", "fakeregfile_128x64", "fakeram7_256x32", "depth_partition"):
            continue
        if master.startswith("ICG"):
            extra.append(CLOCK_GATE_MODEL.format(name=master))
        elif empty:
            extra.append("module %s ();\nendmodule\n" % master)
        known.add(master)
    with open(models, "a") as handle:
        handle.write("\n" + "\n".join(extra))
    return models


def listed_chains(path, level, netlist):
    """Return the length and parity of each chain in a listing of level traced from netlist."""
    header, chains = read_listing(path)
    if header["level"] != level:
        raise TraceError("%s lists %s, not %s" % (path, header["level"], level))
    if netlist and os.path.realpath(header["netlist"]) != os.path.realpath(netlist):
        raise TraceError("%s was traced from %s, not %s" % (path, header["netlist"], netlist))
    log("%s: %d chains from %s, revision %s" % (level, len(chains), path, header["revision"]))
    return header, {chain["chain"]: (chain["length"], chain["parity"]) for chain in chains}


def short_listing(path, chain, target):
    """Copy a listing with the last flop of one chain left out, its length and parity brought along."""
    lines = open(path).read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("chain %d " % chain)), None)
    if start is None:
        raise TraceError("%s has no chain %d" % (path, chain))
    fields = lines[start].split()
    length = int(fields[fields.index("length") + 1])
    last = start + length
    inversion = int(lines[last].split()[2])
    fields[fields.index("length") + 1] = str(length - 1)
    fields[fields.index("parity") + 1] = str(int(fields[fields.index("parity") + 1]) ^ inversion)
    lines[start] = " ".join(fields)
    del lines[last]
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log("listed chain %d with %d flops in place of %d (%s)" % (chain, length - 1, length, target))


def write_bench(path, top, ports, chains, cycles):
    """Write a testbench that shifts a pattern through every chain and checks each output."""
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for direction, msb, lsb, name in ports:
        width = "[%d:%d] " % (msb, lsb) if msb is not None else ""
        kind = "reg" if direction == "input" else "wire"
        initial = " = 0" if direction == "input" else ""
        lines.append("  %s %s%s%s;" % (kind, width, name, initial))
        connections.append(".%s(%s)" % (name, name))
    lines.append("  %s dut (%s);" % (top, ", ".join(connections)))
    clocks = [name for _, _, _, name in ports if name in ("clk", "reg_clk")]
    lines += [
        "",
        "  localparam integer CHAINS = %d;" % len(chains),
        "  localparam integer CYCLES = %d;" % cycles,
        "  integer length [0:CHAINS-1];",
        "  reg inverted [0:CHAINS-1];",
        "  integer early [0:CHAINS-1];",
        "  integer wrong [0:CHAINS-1];",
        "  integer first_wrong [0:CHAINS-1];",
        "  integer chain, cycle, failures;",
        "  reg expected;",
        "",
        "  // Run both clocks at 100 MHz",
        "  always #5 begin",
    ]
    lines += ["    %s = !%s;" % (name, name) for name in clocks]
    lines += [
        "  end",
        "",
        "  // Give each chain its own pattern",
        "  function automatic pattern(input integer chain, input integer cycle);",
        "    reg [31:0] value;",
        "    begin",
        "      value = cycle * 32'h9E3779B1 + chain * 32'h7F4A7C15 + 32'h12345;",
        "      value = value ^ (value >> 15);",
        "      value = value * 32'h2C1B3C6D;",
        "      value = value ^ (value >> 12);",
        "      pattern = value[7];",
        "    end",
        "  endfunction",
        "",
        "  initial begin",
    ]
    for chain, (length, parity) in sorted(chains.items()):
        lines.append("    length[%d] = %d;" % (chain, length))
        lines.append("    inverted[%d] = %d;" % (chain, parity))
    names = {name for _, _, _, name in ports}
    if "test_mode" in names:
        lines.append("    test_mode = 1;")
    lines += [
        "    scan_en = 1;",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      early[chain] = 0;",
        "      wrong[chain] = 0;",
        "      first_wrong[chain] = -1;",
        "    end",
        "",
        "    // Compare each output with its input one chain length earlier, inverted by the chain's parity",
        "    // Every flop starts unknown, so an output that is known before the",
        "    // chain's length has passed shows a short or broken chain.",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        if (cycle < length[chain]) begin",
        "          if (scan_out[chain] !== 1'bx) early[chain] = early[chain] + 1;",
        "        end else begin",
        "          expected = pattern(chain, cycle - length[chain]) ^ inverted[chain];",
        "          if (scan_out[chain] !== expected) begin",
        "            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;",
        "            wrong[chain] = wrong[chain] + 1;",
        "          end",
        "        end",
        "        scan_in[chain] = pattern(chain, cycle);",
        "      end",
        "      if (cycle % 500 == 0) $display(\"scan: cycle %0d of %0d\", cycle, CYCLES);",
        "      @(negedge clk);",
        "    end",
        "",
        "    // Report each chain",
        "    failures = 0;",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      if (early[chain] == 0 && wrong[chain] == 0)",
        "        $display(\"scan: chain %0d, %0d flops, parity %0d, pass\", chain, length[chain], inverted[chain]);",
        "      else begin",
        "        $display(\"scan: chain %0d, %0d flops, parity %0d, FAIL: %0d outputs known too early, %0d wrong from cycle %0d\",",
        "                 chain, length[chain], inverted[chain], early[chain], wrong[chain], first_wrong[chain]);",
        "        failures = failures + 1;",
        "      end",
        "    end",
        "    if (failures == 0) $display(\"SCAN PASS\");",
        "    else $display(\"SCAN FAIL: %0d chains\", failures);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def parse_instances(text):
    instances = []
    for master, name, pins in INSTANCE.findall(text):
        instances.append((master, name, dict(CONNECTION.findall(pins))))
    return instances


def cut_chain(netlist, chain, target):
    """Copy a netlist with the chain's middle flop fed a constant in place of its scan input."""
    text = open(netlist).read()
    instances = parse_instances(text)
    loads = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, name, pin, pins))
    # Follow the chain through repeaters to each next scan input
    def next_flop(net):
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for master, name, pin, pins in loads.get(current, []):
                if pin == "SI":
                    return name, pins.get("QN")
                if pin == "A" and master.startswith(("BUF", "INV", "HB")) and pins.get("Y"):
                    pending.append(pins["Y"])
        return None, None

    net = "scan_in[%d]" % chain
    path = []
    while net and len(path) < 100000:
        name, net = next_flop(net)
        if name is None or name in path:
            break
        path.append(name)
    if len(path) < 2:
        raise SystemExit("scan: chain %d not found in %s" % (chain, netlist))
    victim = path[len(path) // 2]
    pattern = re.compile(r"(%s\s*\(.*?\.SI\()([^()]*?)(\))" % re.escape(victim), re.S)
    text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
    if count != 1:
        raise SystemExit("scan: could not cut %s" % victim)
    open(target, "w").write(text)
    log("cut chain %d at flop %d of %d (%s)" % (chain, len(path) // 2 + 1, len(path), victim))


def simulate(work, simulator, top, files, chains):
    os.makedirs(work, exist_ok=True)
    lengths = [length for length, _ in chains.values()]
    cycles = max(lengths) + 32
    bench = os.path.join(work, "scan_shift_tb.sv")
    ports = module_ports(files[0], top)
    widths = {name: abs(msb - lsb) + 1 for _, msb, lsb, name in ports if msb is not None}
    if widths.get("scan_in") != len(chains) or widths.get("scan_out") != len(chains):
        log("%s: %d chains listed, ports scan_in and scan_out of %s and %s bits" %
            (top, len(chains), widths.get("scan_in"), widths.get("scan_out")))
        return False
    write_bench(bench, top, ports, chains, cycles)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files + [bench]) + "\n")
    log_file = os.path.join(work, "sim.log")
    log("%s: %d chains, %d to %d flops, %d cycles" % (top, len(chains), min(lengths), max(lengths), cycles))
    with open(log_file, "w") as handle:
        process = subprocess.Popen(simulator + [file_list, "scan_shift_tb"], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan: cycle") or "FAIL" in line:
                print(line.rstrip(), flush=True)
        status = process.wait()
    text = open(log_file).read()
    passed = status == 0 and "SCAN PASS" in text and "SCAN FAIL" not in text
    chain_lines = [line for line in text.splitlines() if line.startswith("scan: chain")]
    failed = [line for line in chain_lines if "FAIL" in line]
    log("%s: %d of %d chains pass%s" % (top, len(chain_lines) - len(failed), len(chains),
                                        "" if status == 0 else ", simulator exit %d (%s)" % (status, log_file)))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="build folder of the check")
    parser.add_argument("--simulator", required=True, help="command that takes FILE_LIST TOP")
    parser.add_argument("--partition", required=True, help="layout netlist of depth_partition")
    parser.add_argument("--partition-listing", required=True, help="scan listing of that netlist")
    parser.add_argument("--top", help="layout netlist of kilim_dpu")
    parser.add_argument("--top-listing", help="scan listing of that netlist, of the same revision")
    parser.add_argument("--cut", type=int, help="cut this partition chain in a copy and shift the partition alone")
    parser.add_argument("--short", type=int, metavar="CHAIN",
                        help="list this partition chain one flop short in a copy of the listing and shift the "
                             "partition alone")
    args = parser.parse_args()

    netlists = [args.partition] + ([args.top] if args.top else [])
    for path in netlists:
        if not os.path.exists(path):
            print("scan: %s does not exist" % path)
            print("SCAN FAIL")
            return 1
    if bool(args.top) != bool(args.top_listing):
        print("scan: --top and --top-listing go together")
        print("SCAN FAIL")
        return 1
    os.makedirs(args.work, exist_ok=True)
    simulator = args.simulator.split()

    # Take each chain's length and parity from the listings
    partition_listing = args.partition_listing
    try:
        if args.short is not None:
            os.makedirs(os.path.join(args.work, "short"), exist_ok=True)
            partition_listing = os.path.join(args.work, "short", os.path.basename(args.partition_listing))
            short_listing(args.partition_listing, args.short, partition_listing)
        partition_header, partition_chains = listed_chains(partition_listing, "depth_partition", args.partition)
        if args.top:
            top_header, top_chains = listed_chains(args.top_listing, "kilim_dpu", args.top)
            if top_header["revision"] != partition_header["revision"]:
                raise TraceError("the listings are of revisions %s and %s" % (partition_header["revision"],
                                                                             top_header["revision"]))
    except TraceError as error:
        print("scan: %s" % error)
        print("SCAN FAIL")
        return 1

    # Build the cell models
    log("cell models from the kit's Liberty")
    models = cell_models(args.work, netlists)

    # Shift a deliberately cut copy
    if args.cut is not None:
        work = os.path.join(args.work, "cut")
        os.makedirs(work, exist_ok=True)
        copy = os.path.join(work, "depth_partition.v")
        cut_chain(args.partition, args.cut, copy)
        passed = simulate(work, simulator, "depth_partition", [copy, models] + MACRO_MODELS, partition_chains)
        print("SCAN %s" % ("PASS" if passed else "FAIL"))
        return 0 if passed else 1

    # Shift the partition alone against a listing one flop short
    if args.short is not None:
        passed = simulate(os.path.join(args.work, "short"), simulator, "depth_partition",
                          [args.partition, models] + MACRO_MODELS, partition_chains)
        print("SCAN %s" % ("PASS" if passed else "FAIL"))
        return 0 if passed else 1

    # Shift the partition alone
    results = [simulate(os.path.join(args.work, "depth_partition"), simulator, "depth_partition",
                        [args.partition, models] + MACRO_MODELS, partition_chains)]

    # Shift the top with its eight partitions
    if args.top:
        results.append(simulate(os.path.join(args.work, "kilim_dpu"), simulator, "kilim_dpu",
                                [args.top, args.partition, models] + MACRO_MODELS, top_chains))

    print("SCAN %s" % ("PASS" if all(results) else "FAIL"))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
