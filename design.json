{
  "top": "ccl_top",
  "files": [
    "rtl/ccl_slice.v",
    "rtl/ccl_top.v",
    "rtl/clock_gate.v",
    "rtl/merge_node.v",
    "rtl/ram_1r1w_128x64.v",
    "rtl/ram_1r1w_64x64.v",
    "rtl/ram_1rw_64x28.v",
    "rtl/record_fifo.v",
    "rtl/reset_sync.v",
    "rtl/slice_compare.v",
    "rtl/slice_ctrl.v",
    "rtl/slice_curvature.v",
    "rtl/slice_density.v",
    "rtl/slice_feedthrough.v",
    "rtl/slice_stats.v",
    "rtl/slice_threshold.v",
    "rtl/slice_window.v",
    "rtl/sync_2ff.v",
    "rtl/top_merge.v",
    "rtl/top_regs.v",
    "rtl/top_stripe.v",
    "rtl/top_swath.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 1,
      "target_ns": 1
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccl_tb",
    "files": [
      "tb/ccl_macro_probe.sv",
      "model/ccl_model.sv",
      "tb/ccl_scene.sv",
      "tb/ccl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 13,
    "plusargs": [
      "+test=workload",
      "+test=idle_enables",
      "+test=patch",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11 +reg_phase_ns=6.1",
      "+test=reset_sweep",
      "+test=swaths +verilator+rand+reset+2 +verilator+seed+5",
      "+test=hazards +verilator+seed+8",
      "+test=merge",
      "+test=statistics",
      "+test=flush +verilator+rand+reset+2 +verilator+seed+3",
      "+test=long_swath",
      "+test=registers +reg_period_ns=9.73 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ccl_model.sv",
  "macros": [
    {
      "name": "ccl_slice"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "model/macros/fakeregfile_64x64.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "model/macros/fakeregfile_128x64.v"
    },
    {
      "name": "fakeram7_64x28",
      "model": "model/macros/fakeram7_64x28.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ccl_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
