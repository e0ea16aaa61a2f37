{
  "top": "bazarduzu_icic",
  "files": [
    "build/compact/src/rtl/sram_sp_512x64.v",
    "build/compact/src/rtl/sram_tp_512x16.v",
    "build/compact/src/rtl/sram_sp_512x32.v",
    "build/compact/src/rtl/icic_clock_gate.v",
    "build/compact/src/rtl/icic_sync.v",
    "build/compact/src/rtl/icic_reset_sync.v",
    "build/compact/src/rtl/icic_regen.v",
    "build/compact/src/rtl/icic_branch.v",
    "build/compact/src/rtl/icic_combine.v",
    "build/compact/src/rtl/icic_slicer.v",
    "build/compact/src/rtl/icic_sequencer.v",
    "build/compact/src/rtl/icic_output.v",
    "build/compact/src/rtl/icic_regs.v",
    "build/compact/src/rtl/bazarduzu_icic.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.547,
      "target_ns": 8.547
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
      "build/compact/src/tb/tb_bazarduzu_icic.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/compact/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/compact/src/tests/cases",
      "+test=idle +case=gate +cases=build/compact/src/tests/cases",
      "+test=bubbles +seed=1 +cases=build/compact/src/tests/cases",
      "+test=registers +cases=build/compact/src/tests/cases",
      "+test=sync +cases=build/compact/src/tests/cases",
      "+test=config +cases=build/compact/src/tests/cases",
      "+test=extremes +cases=build/compact/src/tests/cases",
      "+test=reset_core +seed=3 +cases=build/compact/src/tests/cases",
      "+test=reset_fabric +seed=4 +cases=build/compact/src/tests/cases",
      "+test=reset_both +seed=5 +cases=build/compact/src/tests/cases",
      "+test=bubbles +case=sync +seed=2 +cases=build/compact/src/tests/cases",
      "+test=bubbles +case=config +seed=3 +cases=build/compact/src/tests/cases"
    ]
  },
  "spec": "build/compact/src/doc/specification.rst",
  "model": "build/compact/src/model/icic_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "build/compact/src/constraints/bazarduzu_icic.sdc"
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
