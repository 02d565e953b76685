{
  "top": "orxeq",
  "files": [
    "rtl/orxeq.sv",
    "rtl/orxeq_butterfly.sv",
    "rtl/orxeq_capture.sv",
    "rtl/orxeq_capture_pack.sv",
    "rtl/orxeq_capture_window.sv",
    "rtl/orxeq_clkrst.sv",
    "rtl/orxeq_clock_gate.sv",
    "rtl/orxeq_clock_mux.sv",
    "rtl/orxeq_fir.sv",
    "rtl/orxeq_fir_fifo.sv",
    "rtl/orxeq_fir_lane.sv",
    "rtl/orxeq_fma.sv",
    "rtl/orxeq_regs.sv",
    "rtl/orxeq_regs_crossing.sv",
    "rtl/orxeq_solver.sv",
    "rtl/orxeq_solver_lagconv.sv",
    "rtl/orxeq_solver_pred.sv",
    "rtl/orxeq_solver_round.sv",
    "rtl/orxeq_solver_seed.sv",
    "rtl/orxeq_solver_sol.sv",
    "rtl/orxeq_spectral.sv",
    "rtl/orxeq_spectral_mult.sv",
    "rtl/orxeq_sram_128x64.sv",
    "rtl/orxeq_sram_256x32.sv",
    "rtl/orxeq_sram_256x64.sv",
    "rtl/orxeq_sync.sv",
    "rtl/orxeq_twiddle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_fast_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orxeq_tb",
    "files": [
      "tb/orxeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=tone",
      "+test=zero",
      "+test=delay",
      "+test=lowlevel",
      "+test=backpressure",
      "+test=gap",
      "+test=commands",
      "+test=reset_fast",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/orxeq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_estimate_div4_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
