{
  "top": "ntc",
  "files": [
    "build/ntc-eco3/src/rtl/ntc_pkg.sv",
    "build/ntc-eco3/src/rtl/ntc.sv",
    "build/ntc-eco3/src/rtl/ntc_align.sv",
    "build/ntc-eco3/src/rtl/ntc_basis.sv",
    "build/ntc-eco3/src/rtl/ntc_cdc_fifo.sv",
    "build/ntc-eco3/src/rtl/ntc_clock_gate.sv",
    "build/ntc-eco3/src/rtl/ntc_clock_mux.sv",
    "build/ntc-eco3/src/rtl/ntc_coef.sv",
    "build/ntc-eco3/src/rtl/ntc_cvt_port.sv",
    "build/ntc-eco3/src/rtl/ntc_divider.sv",
    "build/ntc-eco3/src/rtl/ntc_fh_port.sv",
    "build/ntc-eco3/src/rtl/ntc_fine_delay.sv",
    "build/ntc-eco3/src/rtl/ntc_lag_window.sv",
    "build/ntc-eco3/src/rtl/ntc_lane.sv",
    "build/ntc-eco3/src/rtl/ntc_parser.sv",
    "build/ntc-eco3/src/rtl/ntc_regfile_64x64.sv",
    "build/ntc-eco3/src/rtl/ntc_reset_sync.sv",
    "build/ntc-eco3/src/rtl/ntc_rls.sv",
    "build/ntc-eco3/src/rtl/ntc_rls_multiplier.sv",
    "build/ntc-eco3/src/rtl/ntc_scheduler.sv",
    "build/ntc-eco3/src/rtl/ntc_snapshot.sv",
    "build/ntc-eco3/src/rtl/ntc_sram_256x32.sv",
    "build/ntc-eco3/src/rtl/ntc_sram_256x34.sv",
    "build/ntc-eco3/src/rtl/ntc_sram_32x46.sv",
    "build/ntc-eco3/src/rtl/ntc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "cvt_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "fh_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cvt_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fh_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ntc_tb",
    "files": [
      "build/ntc-eco3/src/tb/ntc_bench_pkg.sv",
      "build/ntc-eco3/src/tb/ntc_latency_pkg.sv",
      "build/ntc-eco3/src/tb/ntc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/ntc-eco3/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload +cases=build/ntc-eco3/src/tests/cases",
      "+test=saturate +case=saturate +cases=build/ntc-eco3/src/tests/cases",
      "+test=lockstep +case=lockstep +cases=build/ntc-eco3/src/tests/cases",
      "+test=reference +case=reference +cases=build/ntc-eco3/src/tests/cases",
      "+test=reload +case=reload +cases=build/ntc-eco3/src/tests/cases",
      "+test=lockstep +case=reloads +cases=build/ntc-eco3/src/tests/cases",
      "+test=sets +case=sets +cases=build/ntc-eco3/src/tests/cases",
      "+test=workload +case=toggle +cases=build/ntc-eco3/src/tests/cases",
      "+test=reset_cvt",
      "+test=reset_fh",
      "+test=reset_core",
      "+test=reset_all +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ntc-eco3/src/model/ntc_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
