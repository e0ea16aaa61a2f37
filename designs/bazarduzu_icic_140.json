{
  "top": "bazarduzu_icic",
  "files": [
    "rtl/sram_sp_512x64.v",
    "rtl/sram_tp_512x16.v",
    "rtl/sram_sp_512x32.v",
    "rtl/icic_clock_gate.v",
    "rtl/icic_sync.v",
    "rtl/icic_reset_sync.v",
    "rtl/icic_regen.v",
    "rtl/icic_branch.v",
    "rtl/icic_combine.v",
    "rtl/icic_slicer.v",
    "rtl/icic_sequencer.v",
    "rtl/icic_output.v",
    "rtl/icic_regs.v",
    "rtl/bazarduzu_icic.v"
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
      "tb/tb_bazarduzu_icic.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=bubbles +seed=1",
      "+test=registers",
      "+test=sync",
      "+test=config",
      "+test=extremes",
      "+test=reset_core +seed=3",
      "+test=reset_fabric +seed=4",
      "+test=reset_both +seed=5",
      "+test=bubbles +case=sync +seed=2",
      "+test=bubbles +case=config +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/icic_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/bazarduzu_icic_140.sdc"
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
