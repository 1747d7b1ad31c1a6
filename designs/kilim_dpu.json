{
  "top": "kilim_dpu",
  "files": [
    "rtl/kilim_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/partition/bin_ram.sv",
    "rtl/partition/background_ram.sv",
    "rtl/partition/partition_entry.sv",
    "rtl/partition/background_unit.sv",
    "rtl/partition/depth_lane.sv",
    "rtl/partition/bin_output.sv",
    "rtl/partition/depth_partition.sv",
    "rtl/top/sine_table.sv",
    "rtl/top/stream_input.sv",
    "rtl/top/twiddle_engine.sv",
    "rtl/top/twiddle_tables.sv",
    "rtl/top/row_entry.sv",
    "rtl/top/register_block.sv",
    "rtl/top/core_control.sv",
    "rtl/top/bin_collector.sv",
    "rtl/top/kilim_dpu.sv"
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
      "+test=workload",
      "+test=order",
      "+test=apply",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=handshake",
      "+test=sat",
      "+test=reframe",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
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
