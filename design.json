{
  "top": "ntc",
  "files": [
    "rtl/ntc_pkg.sv",
    "rtl/ntc.sv",
    "rtl/ntc_align.sv",
    "rtl/ntc_basis.sv",
    "rtl/ntc_cdc_fifo.sv",
    "rtl/ntc_clock_gate.sv",
    "rtl/ntc_clock_mux.sv",
    "rtl/ntc_coef.sv",
    "rtl/ntc_cvt_port.sv",
    "rtl/ntc_divider.sv",
    "rtl/ntc_fh_port.sv",
    "rtl/ntc_fine_delay.sv",
    "rtl/ntc_lag_window.sv",
    "rtl/ntc_lane.sv",
    "rtl/ntc_parser.sv",
    "rtl/ntc_regfile_64x64.sv",
    "rtl/ntc_reset_sync.sv",
    "rtl/ntc_rls.sv",
    "rtl/ntc_rls_multiplier.sv",
    "rtl/ntc_scheduler.sv",
    "rtl/ntc_snapshot.sv",
    "rtl/ntc_sram_256x32.sv",
    "rtl/ntc_sram_256x34.sv",
    "rtl/ntc_sram_32x46.sv",
    "rtl/ntc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "cvt_clk", "period_ns": 4.069, "target_ns": 4.069},
    {"port": "fh_clk", "period_ns": 2.56, "target_ns": 2.56}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cvt_rst_n", "active": "low", "sync": false},
    {"port": "fh_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ntc_tb",
    "files": ["tb/ntc_bench_pkg.sv", "tb/ntc_latency_pkg.sv", "tb/ntc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=saturate +case=saturate",
      "+test=lockstep +case=lockstep",
      "+test=reference +case=reference",
      "+test=reload +case=reload",
      "+test=lockstep +case=reloads",
      "+test=sets +case=sets",
      "+test=workload +case=toggle",
      "+test=reset_cvt",
      "+test=reset_fh",
      "+test=reset_core",
      "+test=reset_all +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ntc_model.py",
  "macros": ["fakeram7_256x32", "fakeram7_256x34", "fakeram_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
