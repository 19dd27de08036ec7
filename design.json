{
  "top": "effingham_eq",
  "files": [
    "rtl/eq_sync.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_eco_const.sv",
    "rtl/eq_sram_256x32.sv",
    "rtl/eq_sram_256x48.sv",
    "rtl/eq_sram_256x64.sv",
    "rtl/eq_input.sv",
    "rtl/eq_correlator.sv",
    "rtl/eq_bmu.sv",
    "rtl/eq_llr.sv",
    "rtl/eq_acs.sv",
    "rtl/eq_llr_out.sv",
    "rtl/eq_sequencer.sv",
    "rtl/eq_regs.sv",
    "rtl/eq_passthru.sv",
    "rtl/effingham_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "clk_ctrl", "period_ns": 15.0, "target_ns": 15.0},
    {"port": "clk_radio", "period_ns": 8.138, "target_ns": 8.138}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ctrl_n", "active": "low", "sync": false},
    {"port": "rst_radio_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "effingham_eq_tb",
    "files": ["tb/effingham_eq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=extreme",
      "+test=shift",
      "+test=framing",
      "+test=axi +seed=3",
      "+test=passthru +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_ctrl +seed=6",
      "+test=reset_radio +seed=7",
      "+test=reset_all +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_burst_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
