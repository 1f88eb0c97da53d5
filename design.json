{
  "top": "nyala_pmi",
  "files": [
    "rtl/pmi_sync.sv",
    "rtl/pmi_clock_gate.sv",
    "rtl/pmi_sram_256x128.sv",
    "rtl/pmi_sram_256x32.sv",
    "rtl/pmi_apb_regs.sv",
    "rtl/pmi_sequencer.sv",
    "rtl/pmi_ce_ingest.sv",
    "rtl/pmi_coeff_gen.sv",
    "rtl/pmi_lane_feed.sv",
    "rtl/pmi_proj_lane.sv",
    "rtl/pmi_power_acc.sv",
    "rtl/pmi_beam_select.sv",
    "rtl/pmi_proj_store.sv",
    "rtl/pmi_scorer.sv",
    "rtl/pmi_cophase.sv",
    "rtl/pmi_decision.sv",
    "rtl/pmi_report_tx.sv",
    "rtl/nyala_pmi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nyala_pmi_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=s19 +seed=1",
      "+test=cases +seed=2",
      "+test=noise +seed=7",
      "+test=tlast +seed=3",
      "+test=apb +seed=4",
      "+test=reset +seed=5",
      "+test=cdc +seed=6"
    ],
    "seconds": 20
  },
  "spec": "doc/specification.rst",
  "model": "model/pmi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/config.mk",
    "sdc": [
      "constraints/nyala_pmi_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
