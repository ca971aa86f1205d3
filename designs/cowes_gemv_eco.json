{
  "top": "cowes_gemv",
  "files": [
    "build/eco_fairness/src/rtl/cowes_pkg.sv",
    "build/eco_fairness/src/rtl/lib/bit_sync.sv",
    "build/eco_fairness/src/rtl/lib/reset_sync.sv",
    "build/eco_fairness/src/rtl/lib/sram_data.sv",
    "build/eco_fairness/src/rtl/lib/sram_tag.sv",
    "build/eco_fairness/src/rtl/lane/bf16_multiply.sv",
    "build/eco_fairness/src/rtl/lane/fp32_add.sv",
    "build/eco_fairness/src/rtl/lane/fp32_to_bf16.sv",
    "build/eco_fairness/src/rtl/lane/lane.sv",
    "build/eco_fairness/src/rtl/lane/lane_mac.sv",
    "build/eco_fairness/src/rtl/lane/lane_request.sv",
    "build/eco_fairness/src/rtl/lane/lane_return_buffer.sv",
    "build/eco_fairness/src/rtl/lane/lane_slice_buffer.sv",
    "build/eco_fairness/src/rtl/lane/lane_stats.sv",
    "build/eco_fairness/src/rtl/bank/bank.sv",
    "build/eco_fairness/src/rtl/bank/bank_data.sv",
    "build/eco_fairness/src/rtl/bank/bank_replace.sv",
    "build/eco_fairness/src/rtl/bank/bank_tags.sv",
    "build/eco_fairness/src/rtl/lane_bank.sv",
    "build/eco_fairness/src/rtl/top/act_ingress.sv",
    "build/eco_fairness/src/rtl/top/arb_cluster.sv",
    "build/eco_fairness/src/rtl/top/async_fifo.sv",
    "build/eco_fairness/src/rtl/top/axi_read_master.sv",
    "build/eco_fairness/src/rtl/top/bank_arbiter.sv",
    "build/eco_fairness/src/rtl/top/delta_egress.sv",
    "build/eco_fairness/src/rtl/top/fill_path.sv",
    "build/eco_fairness/src/rtl/top/head_match.sv",
    "build/eco_fairness/src/rtl/top/miss_collector.sv",
    "build/eco_fairness/src/rtl/top/miss_handler.sv",
    "build/eco_fairness/src/rtl/top/req_queue.sv",
    "build/eco_fairness/src/rtl/top/reset_control.sv",
    "build/eco_fairness/src/rtl/top/return_band.sv",
    "build/eco_fairness/src/rtl/top/return_crossbar.sv",
    "build/eco_fairness/src/rtl/top/rr_pointer.sv",
    "build/eco_fairness/src/rtl/top/start_group.sv",
    "build/eco_fairness/src/rtl/cowes_gemv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "noc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cowes_gemv_tb",
    "files": [
      "build/eco_fairness/src/model/cowes_model_pkg.sv",
      "build/eco_fairness/src/tb/cowes_axi_slave.sv",
      "build/eco_fairness/src/tb/cowes_gemv_tb.sv"
    ],
    "inc": [
      "build/eco_fairness/src/tb"
    ],
    "data": [
      "build/eco_fairness/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cold",
      "+test=merge",
      "+test=alias",
      "+test=back_to_back",
      "+test=backpressure",
      "+test=core_reset",
      "+test=noc_reset",
      "+test=serial",
      "+test=window",
      "+test=numerics",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco_fairness/src/model/cowes_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46",
    "lane_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cowes_gemv/config.mk",
    "sdc": [
      "constraints/cowes_gemv_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}
