// Lane partition: clock recovery, packing and the elastic buffer into core_clk.
module plover_lane #(
  parameter int TRACKERS = 8
) (
  // LANE SIDE (west edge)
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [15:0] hs,             // hs[0] is the earliest sample
  input  logic        lp_dp,
  input  logic        lp_dn,

  // CORE SIDE (east edge)
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [19:0] tb_gray,        // timebase, Gray code, core_clk
  input  logic [31:0] set_data,       // tracker settings, held while set_req differs from set_ack
  input  logic        set_req,
  output logic        set_ack,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        lane_ready,     // lane side out of reset
  output logic        burst_active,
  output logic        burst_locked,
  output logic        burst_error,    // one cycle per burst that ended without a sync

  // TEST
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
