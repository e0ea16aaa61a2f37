{
  "top": "bazarduzu_icic",
  "files": [
    "build/grade_eco/src/rtl/sram_sp_512x64.v",
    "build/grade_eco/src/rtl/sram_tp_512x16.v",
    "build/grade_eco/src/rtl/sram_sp_512x32.v",
    "build/grade_eco/src/rtl/icic_clock_gate.v",
    "build/grade_eco/src/rtl/icic_sync.v",
    "build/grade_eco/src/rtl/icic_reset_sync.v",
    "build/grade_eco/src/rtl/icic_regen.v",
    "build/grade_eco/src/rtl/icic_branch.v",
    "build/grade_eco/src/rtl/icic_combine.v",
    "build/grade_eco/src/rtl/icic_slicer.v",
    "build/grade_eco/src/rtl/icic_sequencer.v",
    "build/grade_eco/src/rtl/icic_output.v",
    "build/grade_eco/src/rtl/icic_regs.v",
    "build/grade_eco/src/rtl/bazarduzu_icic.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_bazarduzu_icic",
    "files": [
      "build/grade_eco/src/tb/tb_bazarduzu_icic.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/grade_eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/grade_eco/src/tests/cases",
      "+test=idle +case=gate +cases=build/grade_eco/src/tests/cases",
      "+test=bubbles +seed=1 +cases=build/grade_eco/src/tests/cases",
      "+test=registers +cases=build/grade_eco/src/tests/cases",
      "+test=sync +cases=build/grade_eco/src/tests/cases",
      "+test=config +cases=build/grade_eco/src/tests/cases",
      "+test=extremes +cases=build/grade_eco/src/tests/cases",
      "+test=reset_core +seed=3 +cases=build/grade_eco/src/tests/cases",
      "+test=reset_fabric +seed=4 +cases=build/grade_eco/src/tests/cases",
      "+test=reset_both +seed=5 +cases=build/grade_eco/src/tests/cases",
      "+test=bubbles +case=sync +seed=2 +cases=build/grade_eco/src/tests/cases",
      "+test=bubbles +case=config +seed=3 +cases=build/grade_eco/src/tests/cases"
    ]
  },
  "spec": "build/grade_eco/src/doc/specification.rst",
  "model": "build/grade_eco/src/model/icic_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "build/grade_eco/src/constraints/bazarduzu_icic_140.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
