{
  "top": "cooma_kvg",
  "files": [
    "rtl/kvg_clock_gate.sv",
    "rtl/kvg_sram_256x64.sv",
    "rtl/kvg_rf_128x64.sv",
    "rtl/kvg_slice_write.sv",
    "rtl/kvg_slice_banks.sv",
    "rtl/kvg_slice_stream.sv",
    "rtl/kvg_slice_read.sv",
    "rtl/kvg_slice_transpose.sv",
    "rtl/kvg_slice_convert_lane.sv",
    "rtl/kvg_slice_convert.sv",
    "rtl/kvg_slice_skew.sv",
    "rtl/kvg_slice.sv",
    "rtl/kvg_reset_tree.sv",
    "rtl/kvg_csr.sv",
    "rtl/kvg_ctl_bridge.sv",
    "rtl/kvg_walker.sv",
    "rtl/kvg_prefetch_queue.sv",
    "rtl/kvg_tag_pool.sv",
    "rtl/kvg_dest_table.sv",
    "rtl/kvg_read_issue.sv",
    "rtl/kvg_return.sv",
    "rtl/kvg_tile_dispatch.sv",
    "rtl/cooma_kvg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cooma_kvg_tb",
    "files": [
      "tb/kvg_tb_pkg.sv",
      "tb/kvg_tb_axil_master.sv",
      "tb/kvg_tb_axi_fabric.sv",
      "tb/kvg_tb_array.sv",
      "tb/cooma_kvg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=out_of_order",
      "+test=errors",
      "+test=backpressure",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
      "+test=start_resets",
      "+test=partial",
      "+test=refusals",
      "+test=cache",
      "+test=review"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kvg_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "kvg_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cooma_kvg/setup.tcl",
    "sdc": [
      "constraints/cooma_kvg_func.sdc"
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
