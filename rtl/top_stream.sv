// Stream path of the top: deskew store, byte recovery, packet checks and the output stream.
module top_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LANE WORDS
  input  logic [3:0]  word_valid,
  input  logic [63:0] word_data0,
  input  logic [63:0] word_data1,
  input  logic [63:0] word_data2,
  input  logic [63:0] word_data3,
  input  logic [3:0]  lane_ready,

  // TIMEBASE AND SETTINGS
  input  logic [43:0] time_count,
  input  logic [1:0]  cfg_lanes,
  input  logic        cfg_protocol,
  input  logic [11:0] cfg_window,
  input  logic [7:0]  cfg_wait,
  output logic        settings_taken,   // lane 0's time word keeps the lane count and protocol now

  // TRIGGER RESULTS
  input  logic        mark_valid,
  input  logic        mark_trigger,
  input  logic [23:0] mark_burst,

  // STATUS BEATS
  input  logic        status_valid,
  input  logic [7:0]  status_address,
  input  logic [31:0] status_value,
  input  logic [47:0] status_tag,
  output logic        status_ready,

  // COUNTER INCREMENTS
  output logic        count_overflow,
  output logic        count_deskew_error,
  output logic        count_ecc_corrected,
  output logic        count_ecc_uncorrectable,
  output logic        count_crc_error,
  output logic        count_packet,

  // OUTPUT STREAM
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_sop,
  output logic        out_eop,
  output logic [3:0]  out_bytes,
  output logic        out_error,
  output logic        out_trigger,
  output logic        out_status,
  output logic [47:0] out_tag,
  input  logic        out_ready
);

  // SETTINGS
  logic [3:0] lanes_active;
  logic [8:0] wait_cycles;

  always_comb begin
    case (cfg_lanes)
      2'd0:    lanes_active = 4'b0001;
      2'd1:    lanes_active = 4'b0011;
      default: lanes_active = 4'b1111;
    endcase
  end

  // The trigger path's register deskew covers 224 samples at most, so both paths use the same limit.
  // Both figures are registered once, since they only change with a DESKEW write.
  logic [11:0] window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 12'd0;
      wait_cycles <= 9'd0;
    end else begin
      window <= (cfg_window > 12'd224) ? 12'd224 : cfg_window;
      wait_cycles <= {1'b0, window[11:4]} + {8'd0, |window[3:0]} + {1'b0, cfg_wait};
    end
  end

  // The stores keep the timebase above bit 11 only, which is enough to extend a tag.
  logic [11:0] unused_time;

  assign unused_time = time_count[11:0];

  // DESKEW STORE
  logic [3:0]       overflow;
  logic [3:0]       input_burst;
  logic             burst_stored;
  logic [23:0]      burst_tag;
  logic [3:1]       unused_sot_stored;
  logic [3:1][23:0] unused_sot_tag;
  logic [3:1]       unused_time_write;
  logic [3:0]       pop;
  logic [3:0]       head_valid;
  logic [3:0][63:0] head_data;
  logic [3:0]       fifo_empty;
  logic             stop;
  logic [10:0]      mark_pointer;

  top_fifo u_fifo0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid[0]),
    .word_data    (word_data0),
    .lane_ready   (lane_ready[0]),
    .lane_active  (lanes_active[0]),
    .time_count   (time_count[43:12]),
    .cfg_lanes    (cfg_lanes),
    .cfg_protocol (cfg_protocol),
    .mark_pointer (mark_pointer),
    .stop         (stop),
    .overflow     (overflow[0]),
    .input_burst  (input_burst[0]),
    .sot_stored   (burst_stored),
    .sot_tag      (burst_tag),
    .time_write   (settings_taken),
    .pop          (pop[0]),
    .head_valid   (head_valid[0]),
    .head_data    (head_data[0]),
    .empty        (fifo_empty[0])
  );

  top_fifo u_fifo1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid[1]),
    .word_data    (word_data1),
    .lane_ready   (lane_ready[1]),
    .lane_active  (lanes_active[1]),
    .time_count   (time_count[43:12]),
    .cfg_lanes    (cfg_lanes),
    .cfg_protocol (cfg_protocol),
    .mark_pointer (mark_pointer),
    .stop         (stop),
    .overflow     (overflow[1]),
    .input_burst  (input_burst[1]),
    .sot_stored   (unused_sot_stored[1]),
    .sot_tag      (unused_sot_tag[1]),
    .time_write   (unused_time_write[1]),
    .pop          (pop[1]),
    .head_valid   (head_valid[1]),
    .head_data    (head_data[1]),
    .empty        (fifo_empty[1])
  );

  top_fifo u_fifo2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid[2]),
    .word_data    (word_data2),
    .lane_ready   (lane_ready[2]),
    .lane_active  (lanes_active[2]),
    .time_count   (time_count[43:12]),
    .cfg_lanes    (cfg_lanes),
    .cfg_protocol (cfg_protocol),
    .mark_pointer (mark_pointer),
    .stop         (stop),
    .overflow     (overflow[2]),
    .input_burst  (input_burst[2]),
    .sot_stored   (unused_sot_stored[2]),
    .sot_tag      (unused_sot_tag[2]),
    .time_write   (unused_time_write[2]),
    .pop          (pop[2]),
    .head_valid   (head_valid[2]),
    .head_data    (head_data[2]),
    .empty        (fifo_empty[2])
  );

  top_fifo u_fifo3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid[3]),
    .word_data    (word_data3),
    .lane_ready   (lane_ready[3]),
    .lane_active  (lanes_active[3]),
    .time_count   (time_count[43:12]),
    .cfg_lanes    (cfg_lanes),
    .cfg_protocol (cfg_protocol),
    .mark_pointer (mark_pointer),
    .stop         (stop),
    .overflow     (overflow[3]),
    .input_burst  (input_burst[3]),
    .sot_stored   (unused_sot_stored[3]),
    .sot_tag      (unused_sot_tag[3]),
    .time_write   (unused_time_write[3]),
    .pop          (pop[3]),
    .head_valid   (head_valid[3]),
    .head_data    (head_data[3]),
    .empty        (fifo_empty[3])
  );

  top_fifo_stop u_stop (
    .clk            (clk),
    .rst_n          (rst_n),
    .overflow       (overflow),
    .input_burst    (input_burst & lanes_active),
    .quiet_cycles   (wait_cycles),
    .stop           (stop),
    .count_overflow (count_overflow)
  );

  // DESKEW CONTROL
  logic [3:0]  feed;
  logic [3:0]  feed_close;
  logic [3:0]  feed_stall;
  logic        stream_idle;
  logic        drop_request;
  logic        burst_start;
  logic [47:0] burst_time;
  logic [3:0]  burst_lanes;
  logic        burst_protocol;
  logic        flush;
  logic        mark_start;
  logic [10:0] mark_start_pointer;

  top_deskew u_deskew (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_window         (window),
    .wait_cycles        (wait_cycles),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .fifo_empty         (fifo_empty),
    .pop                (pop),
    .feed_stall         (feed_stall),
    .feed               (feed),
    .feed_close         (feed_close),
    .stream_idle        (stream_idle),
    .drop_request       (drop_request),
    .burst_start        (burst_start),
    .burst_time         (burst_time),
    .burst_lanes        (burst_lanes),
    .burst_protocol     (burst_protocol),
    .flush              (flush),
    .mark_start         (mark_start),
    .mark_start_pointer (mark_start_pointer),
    .count_deskew_error (count_deskew_error)
  );

  // BYTE ASSEMBLY
  logic             clear;
  logic [3:0]       group_valid;
  logic [3:0][31:0] group_bytes;
  logic [3:0][2:0]  group_count;
  logic [3:0]       group_end;
  logic [3:0][23:0] group_first_tag;
  logic [3:0][23:0] group_word_tag;
  logic [3:0][31:0] front_bytes;
  logic [3:0][3:0]  front_level;
  logic [3:0]       front_ended;
  logic [3:0][3:0][23:0] front_tags;
  logic [3:0][23:0] lane0_tags;
  logic             unused_tags;
  logic [3:0][2:0]  take;

  assign clear = flush | burst_start;
  assign lane0_tags = front_tags[0];
  assign unused_tags = ^front_tags[3:1];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic unused_start;

    top_byte_assembler u_bytes (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .stall         (feed_stall[k]),
      .in_valid      (feed[k]),
      .in_bits       (head_data[k][63:32]),
      .in_count      (head_data[k][31:26]),
      .in_sot        (head_data[k][25] & !feed_close[k]),
      .in_eot        (head_data[k][24] | feed_close[k]),
      .in_tag        (head_data[k][23:0]),
      .out_valid     (group_valid[k]),
      .out_bytes     (group_bytes[k]),
      .out_count     (group_count[k]),
      .out_start     (unused_start),
      .out_end       (group_end[k]),
      .out_first_tag (group_first_tag[k]),
      .out_word_tag  (group_word_tag[k])
    );

    top_lane_bytes #(
      .TAGS (k == 0)
    ) u_lane_bytes (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .clear           (clear),
      .group_valid     (group_valid[k]),
      .group_bytes     (group_bytes[k]),
      .group_count     (group_count[k]),
      .group_end       (group_end[k]),
      .group_first_tag (group_first_tag[k]),
      .group_word_tag  (group_word_tag[k]),
      .stall           (feed_stall[k]),
      .front_bytes     (front_bytes[k]),
      .front_tags      (front_tags[k]),
      .level           (front_level[k]),
      .ended           (front_ended[k]),
      .take            (take[k])
    );
  end

  // DE-INTERLEAVE
  logic             group_out_valid;
  logic [31:0]      group_out_bytes;
  logic [2:0]       group_out_count;
  logic [3:0][23:0] group_out_tags;
  logic             group_out_end;
  logic             group_out_ready;

  top_deinterleave u_deinterleave (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .lanes_on   (burst_lanes),
    .lane_bytes (front_bytes),
    .lane_level (front_level),
    .lane_ended (front_ended),
    .lane0_tags (lane0_tags),
    .take       (take),
    .out_valid  (group_out_valid),
    .out_bytes  (group_out_bytes),
    .out_count  (group_out_count),
    .out_tags   (group_out_tags),
    .out_end    (group_out_end),
    .out_ready  (group_out_ready)
  );

  // PACKETS
  logic        mark_pop;
  logic        mark_advance;
  logic        mark_value;
  logic        chunk_valid;
  logic [31:0] chunk_bytes;
  logic [2:0]  chunk_count;
  logic        chunk_sop;
  logic        chunk_eop;
  logic        chunk_error;
  logic        chunk_mark;
  logic [47:0] chunk_tag;
  logic        chunk_ready;

  top_parser u_parser (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .burst_start             (burst_start),
    .burst_time              (burst_time),
    .cfg_protocol            (burst_protocol),
    .lanes_on                (burst_lanes),
    .flush                   (flush),
    .idle                    (stream_idle),
    .drop_request            (drop_request),
    .in_valid                (group_out_valid),
    .in_bytes                (group_out_bytes),
    .in_count                (group_out_count),
    .in_tags                 (group_out_tags),
    .in_end                  (group_out_end),
    .in_ready                (group_out_ready),
    .mark_pop                (mark_pop),
    .mark_advance            (mark_advance),
    .mark_value              (mark_value),
    .chunk_valid             (chunk_valid),
    .chunk_bytes             (chunk_bytes),
    .chunk_count             (chunk_count),
    .chunk_sop               (chunk_sop),
    .chunk_eop               (chunk_eop),
    .chunk_error             (chunk_error),
    .chunk_mark              (chunk_mark),
    .chunk_tag               (chunk_tag),
    .chunk_ready             (chunk_ready),
    .count_ecc_corrected     (count_ecc_corrected),
    .count_ecc_uncorrectable (count_ecc_uncorrectable),
    .count_crc_error         (count_crc_error)
  );

  top_mark_queue u_marks (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push_valid     (mark_valid),
    .push_match     (mark_trigger),
    .push_burst     (mark_burst),
    .burst_stored   (burst_stored),
    .burst_tag      (burst_tag),
    .burst_recorded (settings_taken),
    .write_stop     (stop),
    .burst_pointer  (mark_pointer),
    .start          (mark_start),
    .start_pointer  (mark_start_pointer),
    .pop            (mark_pop),
    .advance        (mark_advance),
    .mark           (mark_value)
  );

  // OUTPUT
  top_output u_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .chunk_valid    (chunk_valid),
    .chunk_bytes    (chunk_bytes),
    .chunk_count    (chunk_count),
    .chunk_sop      (chunk_sop),
    .chunk_eop      (chunk_eop),
    .chunk_error    (chunk_error),
    .chunk_mark     (chunk_mark),
    .chunk_tag      (chunk_tag),
    .chunk_ready    (chunk_ready),
    .status_valid   (status_valid),
    .status_address (status_address),
    .status_value   (status_value),
    .status_tag     (status_tag),
    .status_ready   (status_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_bytes      (out_bytes),
    .out_error      (out_error),
    .out_trigger    (out_trigger),
    .out_status     (out_status),
    .out_tag        (out_tag),
    .out_ready      (out_ready),
    .count_packet   (count_packet)
  );

endmodule
