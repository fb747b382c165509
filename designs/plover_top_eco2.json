{
  "top": "plover_top",
  "files": [
    "build/eco2/src/rtl/plover_sync.sv",
    "build/eco2/src/rtl/plover_reset_sync.sv",
    "build/eco2/src/rtl/plover_clock_mux.sv",
    "build/eco2/src/rtl/plover_icg.sv",
    "build/eco2/src/rtl/plover_sram_128x64.sv",
    "build/eco2/src/rtl/lane_domain_state.sv",
    "build/eco2/src/rtl/lane_elastic.sv",
    "build/eco2/src/rtl/lane_lp_decoder.sv",
    "build/eco2/src/rtl/lane_packer.sv",
    "build/eco2/src/rtl/lane_settings.sv",
    "build/eco2/src/rtl/lane_status.sv",
    "build/eco2/src/rtl/lane_sync_search.sv",
    "build/eco2/src/rtl/lane_timebase.sv",
    "build/eco2/src/rtl/lane_tracker.sv",
    "build/eco2/src/rtl/lane_winner.sv",
    "build/eco2/src/rtl/plover_lane.sv",
    "build/eco2/src/rtl/top_byte_assembler.sv",
    "build/eco2/src/rtl/top_config.sv",
    "build/eco2/src/rtl/top_crc16.sv",
    "build/eco2/src/rtl/top_deinterleave.sv",
    "build/eco2/src/rtl/top_deskew.sv",
    "build/eco2/src/rtl/top_fifo.sv",
    "build/eco2/src/rtl/top_fifo_stop.sv",
    "build/eco2/src/rtl/top_header_ecc.sv",
    "build/eco2/src/rtl/top_lane_bytes.sv",
    "build/eco2/src/rtl/top_mark_queue.sv",
    "build/eco2/src/rtl/top_matcher.sv",
    "build/eco2/src/rtl/top_output.sv",
    "build/eco2/src/rtl/top_parser.sv",
    "build/eco2/src/rtl/top_stream.sv",
    "build/eco2/src/rtl/top_tag_extend.sv",
    "build/eco2/src/rtl/top_timebase.sv",
    "build/eco2/src/rtl/top_timebase_gray.sv",
    "build/eco2/src/rtl/top_trigger.sv",
    "build/eco2/src/rtl/top_trigger_align.sv",
    "build/eco2/src/rtl/top_trigger_lane.sv",
    "build/eco2/src/rtl/top_trigger_tracker.sv",
    "build/eco2/src/rtl/plover_top.sv"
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
      "build/eco2/src/tb/plover_tb_lane.sv",
      "build/eco2/src/tb/plover_tb.sv"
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
