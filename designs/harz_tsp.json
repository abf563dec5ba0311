{
  "top": "harz_tsp",
  "files": [
    "rtl/common/*.sv",
    "rtl/modulator/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "bst_clk",
      "period_ns": 38.46,
      "target_ns": 38.46
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "harz_tsp_tb",
    "files": [
      "tb/harz_tsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=hopping", "+test=frame", "+test=ramp_cut",
      "+test=spi_access", "+test=dac_format", "+test=slot_stretch",
      "+test=reset_traffic",
      "+test=reset_sweep",
      "+test=overflow",
      "+test=stop_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/harz_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "modulator"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/common/common.mk",
    "sdc": [
      "constraints/harz_tsp_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
