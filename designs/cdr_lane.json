{
  "top": "cdr_lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_div2.sv",
    "rtl/common/reset_sync.sv",
    "rtl/lane/recip_coef_pkg.sv",
    "rtl/lane/prefix_adder.sv",
    "rtl/lane/csa_multiplier.sv",
    "rtl/lane/csa_tree.sv",
    "rtl/lane/symbol_product.sv",
    "rtl/lane/slicer_in.sv",
    "rtl/lane/ted_mm.sv",
    "rtl/lane/corr_tap1.sv",
    "rtl/lane/corr_baseline.sv",
    "rtl/lane/window_acc.sv",
    "rtl/lane/innov_var.sv",
    "rtl/lane/recip_pq.sv",
    "rtl/lane/gain_sched.sv",
    "rtl/lane/kalman_update.sv",
    "rtl/lane/afe_out.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/mon_tap.sv",
    "rtl/lane/cdr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.903,
      "target_ns": 0.903
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "cdr_quad_tb",
    "files": [
      "rtl/common/clock_mux.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/top/sram_gain.sv",
      "rtl/top/sram_mon.sv",
      "rtl/top/regport.sv",
      "rtl/top/lane_bridge.sv",
      "rtl/top/nb_pipe.sv",
      "rtl/top/cdr_quad.sv",
      "tb/cdr_lane_model_pkg.sv",
      "tb/cdr_quad_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "data": [
      "tests/cases/recip_coef.hex",
      "tests/cases/lane_traffic.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=regs",
      "+test=collide +seed=1",
      "+test=floor",
      "+test=saturate",
      "+test=resets +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=minreset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resetsweep +seed=4",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cdr_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loop_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
