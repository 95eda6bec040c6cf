{
  "top": "mre_walker",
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
    "rtl/walker/mre_walker_release.sv"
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
    "top": "mre_walker_tb",
    "files": [
      "model/walker/mre_walker_model.sv",
      "tb/walker/mre_walker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustain",
      "+test=back_to_back",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=head_rows",
      "+test=errors",
      "+test=fence",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=tables",
      "+test=hairpin"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/walker/mre_walker_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mre_walker/setup.tcl",
    "sdc": [
      "constraints/mre_walker_func.sdc"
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
