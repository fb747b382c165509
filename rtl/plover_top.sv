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

endmodule
