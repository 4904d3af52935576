{
  "top": "cooma_kvg",
  "files": [
    "build/cooma_kvg_eco/src/rtl/kvg_clock_gate.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_sram_256x64.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_rf_128x64.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_slice_write.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_slice_banks.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_slice_stream.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_slice_read.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_slice_transpose.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_slice_convert_lane.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_slice_convert.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_slice_skew.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_slice.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_reset_tree.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_csr.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_ctl_bridge.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_walker.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_prefetch_queue.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_tag_pool.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_dest_table.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_read_issue.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_return.sv",
    "build/cooma_kvg_eco/src/rtl/kvg_tile_dispatch.sv",
    "build/cooma_kvg_eco/src/rtl/cooma_kvg.sv"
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
      "build/cooma_kvg_eco/src/tb/kvg_tb_pkg.sv",
      "build/cooma_kvg_eco/src/tb/kvg_tb_axil_master.sv",
      "build/cooma_kvg_eco/src/tb/kvg_tb_axi_fabric.sv",
      "build/cooma_kvg_eco/src/tb/kvg_tb_array.sv",
      "build/cooma_kvg_eco/src/tb/cooma_kvg_tb.sv"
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
      "+test=review",
      "+test=slow_table"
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
