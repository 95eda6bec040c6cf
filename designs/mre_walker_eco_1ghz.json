{
  "top": "mre_walker",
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
    "build/eco/rtl/walker/mre_walker_release.sv"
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
    "plusargs": {
      "test=sustain": "+test=sustain +hairpin",
      "test=back_to_back": "+test=back_to_back +hairpin",
      "test=random,seed=1": "+test=random +seed=1 +hairpin",
      "test=random,seed=2": "+test=random +seed=2 +hairpin",
      "test=random,seed=3": "+test=random +seed=3 +hairpin",
      "test=head_rows": "+test=head_rows +hairpin",
      "test=errors": "+test=errors +hairpin",
      "test=fence": "+test=fence +hairpin",
      "test=reset,seed=1": "+test=reset +seed=1 +hairpin",
      "test=reset,seed=2": "+test=reset +seed=2 +hairpin",
      "test=tables": "+test=tables +hairpin",
      "test=hairpin": "+test=hairpin +hairpin"
    }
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
