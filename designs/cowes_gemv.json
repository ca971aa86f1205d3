{
  "top": "cowes_gemv",
  "files": [
    "rtl/cowes_pkg.sv",
    "rtl/lib/bit_sync.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_data.sv",
    "rtl/lib/sram_tag.sv",
    "rtl/lane/bf16_multiply.sv",
    "rtl/lane/fp32_add.sv",
    "rtl/lane/fp32_to_bf16.sv",
    "rtl/lane/lane.sv",
    "rtl/lane/lane_mac.sv",
    "rtl/lane/lane_request.sv",
    "rtl/lane/lane_return_buffer.sv",
    "rtl/lane/lane_slice_buffer.sv",
    "rtl/lane/lane_stats.sv",
    "rtl/bank/bank.sv",
    "rtl/bank/bank_data.sv",
    "rtl/bank/bank_replace.sv",
    "rtl/bank/bank_tags.sv",
    "rtl/lane_bank.sv",
    "rtl/top/act_ingress.sv",
    "rtl/top/arb_cluster.sv",
    "rtl/top/async_fifo.sv",
    "rtl/top/axi_read_master.sv",
    "rtl/top/bank_arbiter.sv",
    "rtl/top/delta_egress.sv",
    "rtl/top/fill_path.sv",
    "rtl/top/head_match.sv",
    "rtl/top/miss_collector.sv",
    "rtl/top/miss_handler.sv",
    "rtl/top/req_queue.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/return_band.sv",
    "rtl/top/return_crossbar.sv",
    "rtl/top/rr_pointer.sv",
    "rtl/top/start_group.sv",
    "rtl/cowes_gemv.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
             {"port": "noc_clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "noc_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "cowes_gemv_tb", "files": ["model/cowes_model_pkg.sv", "tb/cowes_axi_slave.sv", "tb/cowes_gemv_tb.sv"],
            "inc": ["tb"], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload", "+test=cold", "+test=merge", "+test=alias", "+test=back_to_back",
                         "+test=backpressure", "+test=core_reset", "+test=noc_reset", "+test=serial",
                         "+test=window", "+test=numerics", "+test=random"]},
  "spec": "doc/spec.rst",
  "model": "model/cowes_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram_32x46", "lane_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/cowes_gemv/config.mk", "sdc": ["constraints/cowes_gemv_func.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/spec.rst", "doc/interface.rst"]}
}
