{
  "top": "plover_top",
  "files": [
    "rtl/plover_sync.sv",
    "rtl/plover_reset_sync.sv",
    "rtl/plover_clock_mux.sv",
    "rtl/plover_icg.sv",
    "rtl/plover_sram_128x64.sv",
    "rtl/lane_domain_state.sv",
    "rtl/lane_elastic.sv",
    "rtl/lane_lp_decoder.sv",
    "rtl/lane_packer.sv",
    "rtl/lane_settings.sv",
    "rtl/lane_status.sv",
    "rtl/lane_sync_search.sv",
    "rtl/lane_timebase.sv",
    "rtl/lane_tracker.sv",
    "rtl/lane_edge_grid.sv",
    "rtl/lane_winner.sv",
    "rtl/plover_lane.sv",
    "rtl/top_byte_assembler.sv",
    "rtl/top_config.sv",
    "rtl/top_crc16.sv",
    "rtl/top_deinterleave.sv",
    "rtl/top_deskew.sv",
    "rtl/top_fifo.sv",
    "rtl/top_fifo_stop.sv",
    "rtl/top_header_ecc.sv",
    "rtl/top_lane_bytes.sv",
    "rtl/top_mark_queue.sv",
    "rtl/top_matcher.sv",
    "rtl/top_output.sv",
    "rtl/top_parser.sv",
    "rtl/top_stream.sv",
    "rtl/top_tag_extend.sv",
    "rtl/top_timebase.sv",
    "rtl/top_timebase_gray.sv",
    "rtl/top_trigger.sv",
    "rtl/top_trigger_align.sv",
    "rtl/top_trigger_lane.sv",
    "rtl/top_trigger_tracker.sv",
    "rtl/plover_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.711,
      "target_ns": 0.711
    },
    {
      "port": "lane_clk0",
      "period_ns": 0.711,
      "target_ns": 0.711
    },
    {
      "port": "lane_clk1",
      "period_ns": 0.711,
      "target_ns": 0.711
    },
    {
      "port": "lane_clk2",
      "period_ns": 0.711,
      "target_ns": 0.711
    },
    {
      "port": "lane_clk3",
      "period_ns": 0.711,
      "target_ns": 0.711
    },
    {
      "port": "test_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plover_tb",
    "files": [
      "tb/plover_tb_lane.sv",
      "tb/plover_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=rates",
      "+test=latency",
      "+test=protocol",
      "+test=line",
      "+test=missed_sync",
      "+test=config",
      "+test=stall",
      "+test=reset_alone",
      "+test=reset_together",
      "+test=test_clock"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/block.py",
  "macros": [
    "fakeregfile_128x64",
    "plover_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/plover_top.tcl",
    "sdc": [
      "constraints/plover_top.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
