{
  "top": "manakin_sqm",
  "files": [
    "rtl/sqm_avg_reader.sv",
    "rtl/sqm_axi.sv",
    "rtl/sqm_capture.sv",
    "rtl/sqm_clkgate.sv",
    "rtl/sqm_clkmux.sv",
    "rtl/sqm_clkrst.sv",
    "rtl/sqm_cordic.sv",
    "rtl/sqm_corr.sv",
    "rtl/sqm_corr_tap.sv",
    "rtl/sqm_fft.sv",
    "rtl/sqm_memagent.sv",
    "rtl/sqm_metric.sv",
    "rtl/sqm_regs.sv",
    "rtl/sqm_spec_reader.sv",
    "rtl/sqm_specavg.sv",
    "rtl/sqm_sync.sv",
    "rtl/sqm_tap.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/manakin_sqm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "aclk",
      "period_ns": 17.0,
      "target_ns": 17.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sqm_tb",
    "files": [
      "tb/sqm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=alarm_tap",
      "+test=alarm_spec",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=divider_phase",
      "+test=meeting",
      "+test=dumps",
      "+test=review_cases",
      "+test=saturation",
      "+test=busy_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sqm_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_alarm_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementering av FIR filter samt CORDIC algoritm på XSA-50, sections 2.1 and 2.2"
    ]
  }
}
