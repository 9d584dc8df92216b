{
  "top": "tre_top",
  "files": [
    "rtl/tre_pkg.sv",
    "rtl/tre_ahb_slave.sv",
    "rtl/tre_clock_gate.sv",
    "rtl/tre_cmd_cdc.sv",
    "rtl/tre_counters.sv",
    "rtl/tre_dispatch.sv",
    "rtl/tre_egress.sv",
    "rtl/tre_hdr_delay.sv",
    "rtl/tre_ingress.sv",
    "rtl/tre_lookup_select.sv",
    "rtl/tre_merge.sv",
    "rtl/tre_realign.sv",
    "rtl/tre_reset_sync.sv",
    "rtl/tre_rewrite.sv",
    "rtl/tre_rf_128x64.sv",
    "rtl/tre_seq_table.sv",
    "rtl/tre_session_way.sv",
    "rtl/tre_slice.sv",
    "rtl/tre_slice_in.sv",
    "rtl/tre_slice_out.sv",
    "rtl/tre_sram_256x128.sv",
    "rtl/tre_sram_64x256.sv",
    "rtl/tre_sync.sv",
    "rtl/tre_table_update.sv",
    "rtl/tre_template_table.sv",
    "rtl/tre_top.sv",
    "rtl/tre_update_engine.sv",
    "rtl/tre_way_hash.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tre_tb",
    "files": [
      "model/tre_model_pkg.sv",
      "tb/tre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/relay_windows.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=relocate",
      "+test=displace",
      "+test=columns",
      "+test=table",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=command_framing",
      "+test=templates",
      "+test=one_slice"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tre_model_pkg.sv",
  "macros": [
    "tre_slice",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tre_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
