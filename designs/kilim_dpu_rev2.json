{
  "top": "kilim_dpu",
  "files": [
    "build/eco/rtl/kilim_pkg.sv",
    "build/eco/rtl/common/clock_gate.sv",
    "build/eco/rtl/common/sync_2ff.sv",
    "build/eco/rtl/common/reset_sync.sv",
    "build/eco/rtl/partition/bin_ram.sv",
    "build/eco/rtl/partition/background_ram.sv",
    "build/eco/rtl/partition/partition_entry.sv",
    "build/eco/rtl/partition/background_unit.sv",
    "build/eco/rtl/partition/depth_lane.sv",
    "build/eco/rtl/partition/bin_output.sv",
    "build/eco/rtl/partition/depth_partition.sv",
    "build/eco/rtl/top/sine_table.sv",
    "build/eco/rtl/top/stream_input.sv",
    "build/eco/rtl/top/twiddle_engine.sv",
    "build/eco/rtl/top/twiddle_tables.sv",
    "build/eco/rtl/top/row_entry.sv",
    "build/eco/rtl/top/register_block.sv",
    "build/eco/rtl/top/core_control.sv",
    "build/eco/rtl/top/bin_collector.sv",
    "build/eco/rtl/top/kilim_dpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kilim_dpu_tb",
    "files": [
      "tb/kilim_dpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +rev=2",
      "+test=order +rev=2",
      "+test=apply +rev=2",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7 +rev=2",
      "+test=handshake +rev=2",
      "+test=sat +rev=2",
      "+test=reframe +rev=2",
      "+test=random +seed=1 +rev=2",
      "+test=random +seed=2 +rev=2",
      "+test=random +seed=3 +rev=2",
      "+test=random +seed=4 +rev=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/kilim_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "depth_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kilim_dpu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
