// Trigger path: lane words to header matches, without back-pressure.
module top_trigger (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PARTITION WORDS
  input  logic [3:0]   word_valid,
  input  logic [63:0]  word_data0,
  input  logic [63:0]  word_data1,
  input  logic [63:0]  word_data2,
  input  logic [63:0]  word_data3,
  input  logic [3:0]   lane_ready,

  // SETTINGS
  input  logic         settings_taken,    // the store writes lane 0's time word
  input  logic [1:0]   cfg_lanes,
  input  logic         cfg_protocol,
  input  logic [11:0]  cfg_window,
  input  logic [7:0]   cfg_wait,
  input  logic [255:0] slot_value,
  input  logic [255:0] slot_mask,
  input  logic [7:0]   slot_enable,
  input  logic [43:0]  time_count,

  // TRIGGER AND MARKS
  output logic         trig_valid,
  output logic [7:0]   trig_slot,
  output logic [47:0]  trig_tag,
  output logic         mark_valid,
  output logic         mark_trigger,
  output logic [23:0]  mark_burst
);

  // LANE BYTE QUEUES
  logic [3:0]  head_valid;
  logic [3:0]  head_start;
  logic [3:0]  head_end;
  logic [31:0] head_bytes;
  logic [23:0] head_tag;
  logic [95:0] start_tags;
  logic [3:0]  head_newest;
  logic        start_refused;
  logic [3:0]  lost;
  logic [3:0]  pop;
  logic [63:0] word_data [4];

  assign word_data[0] = word_data0;
  assign word_data[1] = word_data1;
  assign word_data[2] = word_data2;
  assign word_data[3] = word_data3;

  top_trigger_lane #(.TAG_WIDTH(24)) u_lane_bytes0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid[0]),
    .word_data     (word_data[0]),
    .head_valid    (head_valid[0]),
    .head_start    (head_start[0]),
    .head_end      (head_end[0]),
    .head_byte     (head_bytes[7:0]),
    .head_tag      (head_tag),
    .start_tag     (start_tags[23:0]),
    .head_newest   (head_newest[0]),
    .start_refused (start_refused),
    .lost          (lost[0]),
    .pop           (pop[0])
  );

  // Lanes 1 to 3 carry no per-byte tag: only lane 0 times a packet.
  for (genvar k = 1; k < 4; k++) begin : g_lane_bytes
    logic unused_tag;
    logic unused_refused;

    top_trigger_lane #(.TAG_WIDTH(1)) u_lane_bytes (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .word_valid    (word_valid[k]),
      .word_data     (word_data[k]),
      .head_valid    (head_valid[k]),
      .head_start    (head_start[k]),
      .head_end      (head_end[k]),
      .head_byte     (head_bytes[8*k +: 8]),
      .head_tag      (unused_tag),
      .start_tag     (start_tags[24*k +: 24]),
      .head_newest   (head_newest[k]),
      .start_refused (unused_refused),
      .lost          (lost[k]),
      .pop           (pop[k])
    );
  end

  // DESKEW AND DE-INTERLEAVE
  logic [3:0]  queue_free;
  logic        queue_empty;
  logic        push_valid;
  logic        push_start;
  logic        push_end;
  logic [31:0] push_bytes;
  logic [23:0] push_tag;
  logic [2:0]  burst_width;
  logic        burst_protocol;
  logic [23:0] burst_id;

  top_trigger_align u_align (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_start     (head_start),
    .head_end       (head_end),
    .head_bytes     (head_bytes),
    .head_tag       (head_tag),
    .start_tags     (start_tags),
    .head_newest    (head_newest),
    .start_refused  (start_refused),
    .lost           (lost),
    .lane_ready     (lane_ready),
    .pop            (pop),
    .settings_taken (settings_taken),
    .cfg_lanes      (cfg_lanes),
    .cfg_protocol   (cfg_protocol),
    .cfg_window     (cfg_window),
    .cfg_wait       (cfg_wait),
    .queue_free     (queue_free),
    .queue_empty    (queue_empty),
    .push_valid     (push_valid),
    .push_start     (push_start),
    .push_end       (push_end),
    .push_bytes     (push_bytes),
    .push_tag       (push_tag),
    .burst_width    (burst_width),
    .burst_protocol (burst_protocol),
    .burst_id       (burst_id)
  );

  // HEADER TRACKER
  logic        header_valid;
  logic [31:0] header;
  logic        header_uncorrectable;
  logic [23:0] header_tag;
  logic [23:0] header_burst;

  top_trigger_tracker u_tracker (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .push_valid           (push_valid),
    .push_start           (push_start),
    .push_end             (push_end),
    .push_bytes           (push_bytes),
    .push_tag             (push_tag),
    .queue_free           (queue_free),
    .queue_empty          (queue_empty),
    .burst_width          (burst_width),
    .burst_protocol       (burst_protocol),
    .burst_id             (burst_id),
    .header_valid         (header_valid),
    .header               (header),
    .header_uncorrectable (header_uncorrectable),
    .header_tag           (header_tag),
    .header_burst         (header_burst)
  );

  // MATCHER
  top_matcher u_matcher (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (header_valid),
    .in_header        (header),
    .in_uncorrectable (header_uncorrectable),
    .in_tag           (header_tag),
    .in_burst         (header_burst),
    .slot_value       (slot_value),
    .slot_mask        (slot_mask),
    .slot_enable      (slot_enable),
    .time_count       (time_count),
    .trig_valid       (trig_valid),
    .trig_slot        (trig_slot),
    .trig_tag         (trig_tag),
    .mark_valid       (mark_valid),
    .mark_trigger     (mark_trigger),
    .mark_burst       (mark_burst)
  );

endmodule
