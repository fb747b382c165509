// Plover-CDR top: four lane partitions, deskew memories, packet decoding and trigger.
module plover_top (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,

  // LANE INPUTS
  input  logic [15:0] lane_hs0,
  input  logic        lane_lp_dp0,
  input  logic        lane_lp_dn0,
  input  logic [15:0] lane_hs1,
  input  logic        lane_lp_dp1,
  input  logic        lane_lp_dn1,
  input  logic [15:0] lane_hs2,
  input  logic        lane_lp_dp2,
  input  logic        lane_lp_dn2,
  input  logic [15:0] lane_hs3,
  input  logic        lane_lp_dp3,
  input  logic        lane_lp_dn3,

  // CONFIGURATION
  input  logic        cfg_valid,
  input  logic [31:0] cfg_data,
  input  logic        cfg_last,
  output logic        cfg_ready,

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
  input  logic        out_ready,

  // TRIGGER
  output logic        trig_valid,
  output logic [7:0]  trig_slot,
  output logic [47:0] trig_tag,

  // TEST
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [79:0] scan_in,        // 16 chains a partition in lane order, then 16 of the top
  output logic [79:0] scan_out
);

  // CORE CLOCK AND RESET
  logic clk;
  logic rst_n;

  plover_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  plover_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_n)
  );

  // TIMEBASE
  logic [43:0] time_count;
  logic [19:0] tb_gray [4];

  top_timebase u_timebase (
    .clk      (clk),
    .rst_n    (rst_n),
    .count    (time_count),
    .tb_gray0 (tb_gray[0]),
    .tb_gray1 (tb_gray[1]),
    .tb_gray2 (tb_gray[2]),
    .tb_gray3 (tb_gray[3])
  );

  // LANE PARTITIONS
  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;
  logic [15:0] lane_hs [4];
  logic [3:0]  lane_lp_dp;
  logic [3:0]  lane_lp_dn;
  logic [31:0] set_data [4];
  logic [3:0]  set_req;
  logic [3:0]  set_ack;
  logic [3:0]  word_valid;
  logic [63:0] word_data [4];
  logic [3:0]  lane_ready;
  logic [3:0]  burst_active;
  logic [3:0]  burst_locked;
  logic [3:0]  burst_error;

  assign lane_clk = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_hs[0] = lane_hs0;
  assign lane_hs[1] = lane_hs1;
  assign lane_hs[2] = lane_hs2;
  assign lane_hs[3] = lane_hs3;
  assign lane_lp_dp = {lane_lp_dp3, lane_lp_dp2, lane_lp_dp1, lane_lp_dp0};
  assign lane_lp_dn = {lane_lp_dn3, lane_lp_dn2, lane_lp_dn1, lane_lp_dn0};

  plover_lane u_lane0 (
    .lane_clk     (lane_clk[0]),
    .lane_rst_n   (lane_rst_n[0]),
    .hs           (lane_hs[0]),
    .lp_dp        (lane_lp_dp[0]),
    .lp_dn        (lane_lp_dn[0]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .tb_gray      (tb_gray[0]),
    .set_data     (set_data[0]),
    .set_req      (set_req[0]),
    .set_ack      (set_ack[0]),
    .word_valid   (word_valid[0]),
    .word_data    (word_data[0]),
    .lane_ready   (lane_ready[0]),
    .burst_active (burst_active[0]),
    .burst_locked (burst_locked[0]),
    .burst_error  (burst_error[0]),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:0]),
    .scan_out     (scan_out[15:0])
  );

  plover_lane u_lane1 (
    .lane_clk     (lane_clk[1]),
    .lane_rst_n   (lane_rst_n[1]),
    .hs           (lane_hs[1]),
    .lp_dp        (lane_lp_dp[1]),
    .lp_dn        (lane_lp_dn[1]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .tb_gray      (tb_gray[1]),
    .set_data     (set_data[1]),
    .set_req      (set_req[1]),
    .set_ack      (set_ack[1]),
    .word_valid   (word_valid[1]),
    .word_data    (word_data[1]),
    .lane_ready   (lane_ready[1]),
    .burst_active (burst_active[1]),
    .burst_locked (burst_locked[1]),
    .burst_error  (burst_error[1]),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:16]),
    .scan_out     (scan_out[31:16])
  );

  plover_lane u_lane2 (
    .lane_clk     (lane_clk[2]),
    .lane_rst_n   (lane_rst_n[2]),
    .hs           (lane_hs[2]),
    .lp_dp        (lane_lp_dp[2]),
    .lp_dn        (lane_lp_dn[2]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .tb_gray      (tb_gray[2]),
    .set_data     (set_data[2]),
    .set_req      (set_req[2]),
    .set_ack      (set_ack[2]),
    .word_valid   (word_valid[2]),
    .word_data    (word_data[2]),
    .lane_ready   (lane_ready[2]),
    .burst_active (burst_active[2]),
    .burst_locked (burst_locked[2]),
    .burst_error  (burst_error[2]),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:32]),
    .scan_out     (scan_out[47:32])
  );

  plover_lane u_lane3 (
    .lane_clk     (lane_clk[3]),
    .lane_rst_n   (lane_rst_n[3]),
    .hs           (lane_hs[3]),
    .lp_dp        (lane_lp_dp[3]),
    .lp_dn        (lane_lp_dn[3]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .tb_gray      (tb_gray[3]),
    .set_data     (set_data[3]),
    .set_req      (set_req[3]),
    .set_ack      (set_ack[3]),
    .word_valid   (word_valid[3]),
    .word_data    (word_data[3]),
    .lane_ready   (lane_ready[3]),
    .burst_active (burst_active[3]),
    .burst_locked (burst_locked[3]),
    .burst_error  (burst_error[3]),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[63:48]),
    .scan_out     (scan_out[63:48])
  );

  // CONFIGURATION
  logic [1:0]   cfg_lanes;
  logic         cfg_protocol;
  logic [11:0]  cfg_window;
  logic [7:0]   cfg_wait;
  logic [255:0] slot_value;
  logic [255:0] slot_mask;
  logic [7:0]   slot_enable;
  logic         status_valid;
  logic [7:0]   status_address;
  logic [31:0]  status_value;
  logic [47:0]  status_tag;
  logic         status_ready;
  logic         count_overflow;
  logic         count_deskew_error;
  logic         count_ecc_corrected;
  logic         count_ecc_uncorrectable;
  logic         count_crc_error;
  logic         count_packet;

  top_config u_config (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .cfg_valid               (cfg_valid),
    .cfg_data                (cfg_data),
    .cfg_last                (cfg_last),
    .cfg_ready               (cfg_ready),
    .cfg_lanes               (cfg_lanes),
    .cfg_protocol            (cfg_protocol),
    .cfg_window              (cfg_window),
    .cfg_wait                (cfg_wait),
    .slot_value              (slot_value),
    .slot_mask               (slot_mask),
    .slot_enable             (slot_enable),
    .lane_ready              (lane_ready),
    .set_ack                 (set_ack),
    .set_req                 (set_req),
    .set_data0               (set_data[0]),
    .set_data1               (set_data[1]),
    .set_data2               (set_data[2]),
    .set_data3               (set_data[3]),
    .lane_active             (burst_active),
    .lane_locked             (burst_locked),
    .lane_burst_error        (burst_error),
    .count_overflow          (count_overflow),
    .count_deskew_error      (count_deskew_error),
    .count_ecc_corrected     (count_ecc_corrected),
    .count_ecc_uncorrectable (count_ecc_uncorrectable),
    .count_crc_error         (count_crc_error),
    .count_packet            (count_packet),
    .count_trigger           (trig_valid),
    .time_count              (time_count),
    .status_valid            (status_valid),
    .status_address          (status_address),
    .status_value            (status_value),
    .status_tag              (status_tag),
    .status_ready            (status_ready)
  );

  // TRIGGER PATH
  logic        mark_valid;
  logic        mark_trigger;
  logic [23:0] mark_burst;
  logic        settings_taken;

  top_trigger u_trigger (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_data0     (word_data[0]),
    .word_data1     (word_data[1]),
    .word_data2     (word_data[2]),
    .word_data3     (word_data[3]),
    .lane_ready     (lane_ready),
    .settings_taken (settings_taken),
    .cfg_lanes      (cfg_lanes),
    .cfg_protocol   (cfg_protocol),
    .cfg_window     (cfg_window),
    .cfg_wait       (cfg_wait),
    .slot_value     (slot_value),
    .slot_mask      (slot_mask),
    .slot_enable    (slot_enable),
    .time_count     (time_count),
    .trig_valid     (trig_valid),
    .trig_slot      (trig_slot),
    .trig_tag       (trig_tag),
    .mark_valid     (mark_valid),
    .mark_trigger   (mark_trigger),
    .mark_burst     (mark_burst)
  );

  // STREAM PATH
  top_stream u_stream (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .word_valid              (word_valid),
    .word_data0              (word_data[0]),
    .word_data1              (word_data[1]),
    .word_data2              (word_data[2]),
    .word_data3              (word_data[3]),
    .lane_ready              (lane_ready),
    .time_count              (time_count),
    .cfg_lanes               (cfg_lanes),
    .cfg_protocol            (cfg_protocol),
    .cfg_window              (cfg_window),
    .cfg_wait                (cfg_wait),
    .settings_taken          (settings_taken),
    .mark_valid              (mark_valid),
    .mark_trigger            (mark_trigger),
    .mark_burst              (mark_burst),
    .status_valid            (status_valid),
    .status_address          (status_address),
    .status_value            (status_value),
    .status_tag              (status_tag),
    .status_ready            (status_ready),
    .count_overflow          (count_overflow),
    .count_deskew_error      (count_deskew_error),
    .count_ecc_corrected     (count_ecc_corrected),
    .count_ecc_uncorrectable (count_ecc_uncorrectable),
    .count_crc_error         (count_crc_error),
    .count_packet            (count_packet),
    .out_valid               (out_valid),
    .out_data                (out_data),
    .out_sop                 (out_sop),
    .out_eop                 (out_eop),
    .out_bytes               (out_bytes),
    .out_error               (out_error),
    .out_trigger             (out_trigger),
    .out_status              (out_status),
    .out_tag                 (out_tag),
    .out_ready               (out_ready)
  );

  // TOP SCAN CHAINS
  // Tied low until the chains are stitched in the layout.
  assign scan_out[79:64] = '0;

endmodule
