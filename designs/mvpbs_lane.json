{
  "top": "mvpbs_lane",
  "files": [
    "rtl/mvpbs_pkg.sv",
    "rtl/mvpbs_clock_gate.sv",
    "rtl/mvpbs_adder.sv",
    "rtl/mvpbs_carry_save.sv",
    "rtl/mvpbs_sram_256x64.sv",
    "rtl/mvpbs_segment_store.sv",
    "rtl/mvpbs_multiples.sv",
    "rtl/mvpbs_weight_map.sv",
    "rtl/mvpbs_product_tree.sv",
    "rtl/mvpbs_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mvpbs_tb",
    "files": [
      "rtl/mvpbs_ingress.sv",
      "rtl/mvpbs_body_taps.sv",
      "rtl/mvpbs_body_terms.sv",
      "rtl/mvpbs_gather.sv",
      "rtl/mvpbs_extract.sv",
      "rtl/mvpbs_result_stream.sv",
      "rtl/mvpbs_hub.sv",
      "rtl/mvpbs_reset_reg.sv",
      "rtl/mvpbs_axi_regs.sv",
      "rtl/mvpbs_core_regs.sv",
      "rtl/mvpbs_sequencer.sv",
      "rtl/mvpbs_sram_128x64.sv",
      "rtl/mvpbs_factor_store.sv",
      "rtl/mvpbs.sv",
      "tb/mvpbs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=credits +seed=2",
      "+test=ingress +seed=3",
      "+test=weights",
      "+test=reset_core +seed=4 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mvpbs_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mvpbs_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
