{
  "top": "modulator",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff_noreset.sv",
    "rtl/modulator/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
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
      "rtl/common/*.sv",
      "rtl/top/*.sv",
      "tb/harz_tsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_mod0",
    "plusargs": [
      "+test=workload",
      "+test=hopping",
      "+test=frame",
      "+test=slot_stretch",
      "+test=ramp_cut",
      "+test=spi_access",
      "+test=reset_traffic",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/harz_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/common/common.mk",
    "sdc": [
      "constraints/modulator_func.sdc"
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
