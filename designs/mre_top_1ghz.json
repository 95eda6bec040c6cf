{
  "top": "mre_top",
  "files": [
    "rtl/common/mre_pkg.sv",
    "rtl/common/mre_clock_gate.sv",
    "rtl/common/mre_reg_slice.sv",
    "rtl/common/mre_regfile_64x64.sv",
    "rtl/common/mre_reset_sync.sv",
    "rtl/common/mre_sram_256x128.sv",
    "rtl/common/mre_sram_256x64.sv",
    "rtl/common/mre_sync.sv",
    "rtl/walker/mre_walker.sv",
    "rtl/walker/mre_walker_fifo.sv",
    "rtl/walker/mre_walker_lookup.sv",
    "rtl/walker/mre_walker_loop.sv",
    "rtl/walker/mre_walker_regs.sv",
    "rtl/walker/mre_walker_release.sv",
    "rtl/slice/mre_slice.sv",
    "rtl/slice/mre_slice_context.sv",
    "rtl/slice/mre_slice_departure.sv",
    "rtl/slice/mre_slice_expander.sv",
    "rtl/slice/mre_slice_lane_queue.sv",
    "rtl/slice/mre_slice_lookup.sv",
    "rtl/slice/mre_slice_node_queue.sv",
    "rtl/slice/mre_slice_registers.sv",
    "rtl/top/mre_ahb_slave.sv",
    "rtl/top/mre_cfg_master.sv",
    "rtl/top/mre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mre_top_tb",
    "files": [
      "model/top/mre_top_model_pkg.sv",
      "model/top/mre_top_scoreboard_pkg.sv",
      "tb/top/mre_port_checker.sv",
      "tb/top/mre_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ahb",
      "+test=tables",
      "+test=flow",
      "+test=errors",
      "+test=fence",
      "+test=stall",
      "+test=order",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top/mre_top_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "mre_walker",
    "mre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mre_top/setup.tcl",
    "sdc": [
      "constraints/mre_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ]
}
