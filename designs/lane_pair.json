{
  "top": "lane_pair",
  "files": [
    "rtl/simd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/regfile.sv",
    "rtl/enable_stack.sv",
    "rtl/fp_fma.sv",
    "rtl/fp_cmp.sv",
    "rtl/red_node.sv",
    "rtl/lane.sv",
    "rtl/lane_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "simd_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_ctrl.sv",
      "rtl/ahb_slave.sv",
      "rtl/cmd_crossing.sv",
      "rtl/ctrl_core.sv",
      "rtl/issue_unit.sv",
      "rtl/bcast_station.sv",
      "rtl/io_station.sv",
      "rtl/scatter_station.sv",
      "rtl/io_burst_gen.sv",
      "rtl/io_write_channel.sv",
      "rtl/io_channel.sv",
      "rtl/red_tree.sv",
      "rtl/simd_array.sv",
      "tb/op_driver.sv",
      "tb/res_monitor.sv",
      "tb/ahb_master.sv",
      "tb/axi_slave_mem.sv",
      "tb/simd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=fp_mix",
      "+test=hazards",
      "+test=predication",
      "+test=neighbor",
      "+test=reduce",
      "+test=banks",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_axi",
      "+test=axi_error",
      "+test=banks +hphase_ps=700 +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_pair/settings.tcl",
    "sdc": [
      "constraints/lane_pair_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Can One-Chip Parallel Computing Be Liberated From Ad Hoc Solutions? A Computation Model Based Approach and Its Implementation",
      "Parallel RISC Engine for FP Systems"
    ]
  }
}
