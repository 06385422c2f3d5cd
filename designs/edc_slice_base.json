{
  "top": "edc_slice",
  "files": [
    "rtl/edc_pkg.sv",
    "rtl/edc_sync.sv",
    "rtl/edc_reset_sync.sv",
    "rtl/edc_clock_gate.sv",
    "rtl/edc_sram.sv",
    "rtl/edc_window.sv",
    "rtl/edc_table_bank.sv",
    "rtl/edc_tail_lookup.sv",
    "rtl/edc_adder_tree.sv",
    "rtl/edc_linearizer.sv",
    "rtl/edc_regfile.sv",
    "rtl/edc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.412,
      "target_ns": 12.412
    },
    {
      "port": "axi_clk",
      "period_ns": 24.824,
      "target_ns": 24.824
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edc_tb",
    "files": [
      "model/edc_model.sv",
      "tb/edc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=squelch",
      "+test=window",
      "+test=extremes",
      "+test=crossing",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=copies,isolation,commit_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/edc_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/edc_slice.func.sdc"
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
