{
  "top": "depth_partition",
  "files": [
    "rtl/kilim_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/partition/bin_ram.sv",
    "rtl/partition/background_ram.sv",
    "rtl/partition/partition_entry.sv",
    "rtl/partition/background_unit.sv",
    "rtl/partition/depth_lane.sv",
    "rtl/partition/bin_output.sv",
    "rtl/partition/depth_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "kilim_dpu_tb",
    "files": [
      "rtl/common/sync_2ff.sv",
      "rtl/common/reset_sync.sv",
      "rtl/top/sine_table.sv",
      "rtl/top/stream_input.sv",
      "rtl/top/twiddle_engine.sv",
      "rtl/top/twiddle_tables.sv",
      "rtl/top/row_entry.sv",
      "rtl/top/register_block.sv",
      "rtl/top/core_control.sv",
      "rtl/top/bin_collector.sv",
      "rtl/top/kilim_dpu.sv",
      "tb/kilim_dpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=apply",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=handshake",
      "+test=sat",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition0"
  },
  "spec": "doc/specification.rst",
  "model": "model/kilim_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/depth_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
