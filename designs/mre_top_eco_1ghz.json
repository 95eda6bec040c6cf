{
  "top": "mre_top",
  "files": [
    "build/eco/rtl/common/mre_pkg.sv",
    "build/eco/rtl/common/mre_clock_gate.sv",
    "build/eco/rtl/common/mre_reg_slice.sv",
    "build/eco/rtl/common/mre_regfile_64x64.sv",
    "build/eco/rtl/common/mre_reset_sync.sv",
    "build/eco/rtl/common/mre_sram_256x128.sv",
    "build/eco/rtl/common/mre_sram_256x64.sv",
    "build/eco/rtl/common/mre_sync.sv",
    "build/eco/rtl/walker/mre_walker.sv",
    "build/eco/rtl/walker/mre_walker_fifo.sv",
    "build/eco/rtl/walker/mre_walker_lookup.sv",
    "build/eco/rtl/walker/mre_walker_loop.sv",
    "build/eco/rtl/walker/mre_walker_regs.sv",
    "build/eco/rtl/walker/mre_walker_release.sv",
    "build/eco/rtl/slice/mre_slice.sv",
    "build/eco/rtl/slice/mre_slice_context.sv",
    "build/eco/rtl/slice/mre_slice_departure.sv",
    "build/eco/rtl/slice/mre_slice_expander.sv",
    "build/eco/rtl/slice/mre_slice_lane_queue.sv",
    "build/eco/rtl/slice/mre_slice_lookup.sv",
    "build/eco/rtl/slice/mre_slice_node_queue.sv",
    "build/eco/rtl/slice/mre_slice_registers.sv",
    "build/eco/rtl/top/mre_ahb_slave.sv",
    "build/eco/rtl/top/mre_cfg_master.sv",
    "build/eco/rtl/top/mre_top.sv"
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
    "plusargs": {
      "test=workload": "+test=workload +hairpin",
      "test=ahb": "+test=ahb +hairpin",
      "test=tables": "+test=tables +hairpin",
      "test=flow": "+test=flow +hairpin",
      "test=errors": "+test=errors +hairpin",
      "test=fence": "+test=fence +hairpin",
      "test=stall": "+test=stall +hairpin",
      "test=order": "+test=order +hairpin",
      "test=core_reset": "+test=core_reset +hairpin",
      "test=fabric_reset": "+test=fabric_reset +hairpin",
      "test=random,seed=1": "+test=random +seed=1 +hairpin",
      "test=random,seed=2": "+test=random +seed=2 +hairpin"
    }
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
