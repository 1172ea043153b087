{
  "top": "ccl_slice",
  "files": [
    "rtl/ccl_slice.v",
    "rtl/slice_compare.v",
    "rtl/slice_ctrl.v",
    "rtl/slice_curvature.v",
    "rtl/slice_density.v",
    "rtl/slice_feedthrough.v",
    "rtl/slice_stats.v",
    "rtl/slice_threshold.v",
    "rtl/slice_window.v",
    "rtl/ram_1r1w_64x64.v",
    "rtl/ram_1r1w_128x64.v",
    "rtl/ram_1rw_64x28.v",
    "rtl/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 1,
      "target_ns": 1
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ccl_tb",
    "files": [
      "rtl/ccl_top.v",
      "rtl/merge_node.v",
      "rtl/record_fifo.v",
      "rtl/reset_sync.v",
      "rtl/sync_2ff.v",
      "rtl/top_merge.v",
      "rtl/top_regs.v",
      "rtl/top_stripe.v",
      "rtl/top_swath.v",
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
      "+test=registers +reg_period_ns=9.73 +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "instance": "dut.g_slice[0].u_slice"
  },
  "spec": "doc/specification.rst",
  "model": "model/ccl_model.sv",
  "macros": [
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
      "constraints/ccl_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
