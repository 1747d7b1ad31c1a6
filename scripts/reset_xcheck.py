#!/usr/bin/env python3
"""Four-state reset check of the top netlist"""

import argparse
import os
import re
import subprocess
import sys

from scan_shift import MACRO_MODELS, cell_models, module_ports

CORE_RESET_CYCLES = 16
REGISTER_RESET_CYCLES = 4
CORE_CHECK_CYCLES = 600
REGISTER_CHECK_CYCLES = 40


def log(message):
    print("reset: " + message, flush=True)


def write_bench(path, ports):
    """Write a testbench that releases both resets from an unknown start and watches the outputs."""
    lines = ["`timescale 1ns/1ps", "module reset_xcheck_tb;"]
    connections = []
    for direction, msb, lsb, name in ports:
        width = "[%d:%d] " % (msb, lsb) if msb is not None else ""
        if direction == "input":
            lines.append("  reg %s%s = 0;" % (width, name))
        else:
            lines.append("  wire %s%s;" % (width, name))
        connections.append(".%s(%s)" % (name, name))
    lines += [
        "  kilim_dpu dut (%s);" % ", ".join(connections),
        "",
        "  integer core_errors = 0;",
        "  integer register_errors = 0;",
        "  integer core_checked = 0;",
        "  integer register_checked = 0;",
        "  integer core_cycle, register_cycle;",
        "  integer acks = 0;",
        "  integer reads = 0;",
        "  reg core_done = 0;",
        "  reg register_done = 0;",
        "",
        "  // Run the clocks at their own periods",
        "  always #0.37035 clk = !clk;",
        "  always #5 reg_clk = !reg_clk;",
        "",
        "  // Hold the core reset for its minimum length, and at power-up until the",
        "  // register-port reset ends, then watch the core outputs",
        "  initial begin",
        "    rst_n = 0;",
        "    repeat (%d) @(posedge clk);" % CORE_RESET_CYCLES,
        "    wait (reg_rst_n === 1'b1);",
        "    @(negedge clk);",
        "    rst_n = 1;",
        "    $display(\"reset: rst_n released at %0t ps\", $time);",
        "    for (core_cycle = 0; core_cycle < %d; core_cycle = core_cycle + 1) begin" % CORE_CHECK_CYCLES,
        "      @(negedge clk);",
        "      core_checked = core_checked + 1;",
        "      if (bin_valid !== 1'b0 || bin_pixel !== 0 || bin_data !== 0) begin",
        "        if (core_errors < 5)",
        "          $display(\"reset: core cycle %0d after release: bin_valid %b, bin_pixel %h, bin_data has %0s\",",
        "                   core_cycle, bin_valid, bin_pixel, ^bin_data === 1'bx ? \"unknown bits\" : \"known bits\");",
        "        core_errors = core_errors + 1;",
        "      end",
        "    end",
        "    core_done = 1;",
        "  end",
        "",
        "  // Hold the register-port reset for its minimum length, then read STATUS",
        "  // After a core reset STATUS holds CONFIG_LOST alone, so each read must return 0x2.",
        "  initial begin",
        "    reg_rst_n = 0;",
        "    repeat (%d) @(posedge reg_clk);" % REGISTER_RESET_CYCLES,
        "    @(negedge reg_clk);",
        "    reg_rst_n = 1;",
        "    $display(\"reset: reg_rst_n released at %0t ps\", $time);",
        "    for (register_cycle = 0; register_cycle < %d; register_cycle = register_cycle + 1) begin" % REGISTER_CHECK_CYCLES,
        "      @(negedge reg_clk);",
        "      register_checked = register_checked + 1;",
        "      if (reg_ack === 1'b1) begin",
        "        acks = acks + 1;",
        "        $display(\"reset: STATUS read %b at %0t ps\", reg_rdata[11:0], $time);",
        "        if (reg_rdata !== 32'h2) begin",
        "          $display(\"reset: STATUS FAIL, 0x2 expected\");",
        "          register_errors = register_errors + 1;",
        "        end",
        "        reg_req = 0;",
        "      end else if (reg_ack !== 1'b0 || reg_rdata !== 0) begin",
        "        if (register_errors < 5)",
        "          $display(\"reset: register cycle %0d after release: reg_ack %b, reg_rdata %h\", register_cycle, reg_ack, reg_rdata);",
        "        register_errors = register_errors + 1;",
        "      end",
        "      if (register_cycle % 12 == 8) begin",
        "        reg_req = 1;",
        "        reads = reads + 1;",
        "      end",
        "    end",
        "    if (acks != reads) begin",
        "      $display(\"reset: %0d acknowledges for %0d reads\", acks, reads);",
        "      register_errors = register_errors + 1;",
        "    end",
        "    register_done = 1;",
        "  end",
        "",
        "  // Report once both sides are done",
        "  initial begin",
        "    wait (core_done && register_done);",
        "    $display(\"reset: %0d core cycles checked, %0d failed\", core_checked, core_errors);",
        "    $display(\"reset: %0d register cycles checked, %0d failed\", register_checked, register_errors);",
        "    if (core_errors == 0 && register_errors == 0) $display(\"RESET PASS\");",
        "    else $display(\"RESET FAIL\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def remove_reset(netlist, port, target):
    """Copy a netlist with one reset input held inactive inside it."""
    inactive = "1'b0" if port == "rst" else "1'b1"
    text = open(netlist).read()
    text, count = re.subn(r"\(\s*%s\s*\)" % port, "(%s)" % inactive, text)
    if count == 0:
        raise SystemExit("reset: no connection of %s in %s" % (port, netlist))
    open(target, "w").write(text)
    log("held %s at %s on %d pins in %s" % (port, inactive, count, target))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="build folder of the check")
    parser.add_argument("--simulator", required=True, help="command that takes FILE_LIST TOP")
    parser.add_argument("--top", required=True, help="synthesized netlist of kilim_dpu")
    parser.add_argument("--partition", required=True, help="synthesized netlist of depth_partition")
    parser.add_argument("--remove-reset", choices=["rst_n", "reg_rst_n", "rst"],
                        help="check a copy with this reset held inactive")
    args = parser.parse_args()

    for path in (args.top, args.partition):
        if not os.path.exists(path):
            print("reset: %s does not exist" % path)
            print("RESET FAIL")
            return 1
    work = os.path.join(args.work, "without_" + args.remove_reset) if args.remove_reset else args.work
    os.makedirs(work, exist_ok=True)

    # Build the cell models and the bench
    log("cell models from the kit's Liberty")
    models = cell_models(args.work, [args.top, args.partition])
    top, partition = args.top, args.partition
    if args.remove_reset == "rst":
        partition = os.path.join(work, "depth_partition.v")
        remove_reset(args.partition, "rst", partition)
    elif args.remove_reset:
        top = os.path.join(work, "kilim_dpu.v")
        remove_reset(args.top, args.remove_reset, top)
    bench = os.path.join(work, "reset_xcheck_tb.sv")
    write_bench(bench, module_ports(top, "kilim_dpu"))
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in [top, partition, models] + MACRO_MODELS + [bench]) + "\n")

    # Simulate from an unknown start
    log("simulating %s with %s, from all X" % (top, partition))
    log_file = os.path.join(work, "sim.log")
    with open(log_file, "w") as handle:
        process = subprocess.Popen(args.simulator.split() + [file_list, "reset_xcheck_tb"], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("reset:"):
                print(line.rstrip(), flush=True)
        status = process.wait()
    text = open(log_file).read()
    passed = status == 0 and "RESET PASS" in text
    if status != 0:
        log("simulator exit %d, see %s" % (status, log_file))
    print("RESET %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
