{
  "top": "mre_slice",
  "files": [
    "rtl/common/mre_pkg.sv",
    "rtl/common/mre_clock_gate.sv",
    "rtl/common/mre_reg_slice.sv",
    "rtl/common/mre_regfile_64x64.sv",
    "rtl/common/mre_reset_sync.sv",
    "rtl/common/mre_sram_256x128.sv",
    "rtl/common/mre_sram_256x64.sv",
    "rtl/common/mre_sync.sv",
    "rtl/slice/mre_slice.sv",
    "rtl/slice/mre_slice_context.sv",
    "rtl/slice/mre_slice_departure.sv",
    "rtl/slice/mre_slice_expander.sv",
    "rtl/slice/mre_slice_lane_queue.sv",
    "rtl/slice/mre_slice_lookup.sv",
    "rtl/slice/mre_slice_node_queue.sv",
    "rtl/slice/mre_slice_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mre_top_tb",
    "files": [
      "rtl/walker/mre_walker.sv",
      "rtl/walker/mre_walker_fifo.sv",
      "rtl/walker/mre_walker_lookup.sv",
      "rtl/walker/mre_walker_loop.sv",
      "rtl/walker/mre_walker_regs.sv",
      "rtl/walker/mre_walker_release.sv",
      "rtl/top/mre_ahb_slave.sv",
      "rtl/top/mre_cfg_master.sv",
      "rtl/top/mre_top.sv",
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
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/top/mre_top_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mre_slice/setup.tcl",
    "sdc": [
      "constraints/mre_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
