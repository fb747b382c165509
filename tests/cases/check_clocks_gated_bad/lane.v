// Partition netlist with a clock gate whose clock pin is fed by a data input instead of a clock.
module plover_lane (lane_clk, core_clk, test_clk, data_in, enable_in, scan_en);
  input lane_clk;
  input core_clk;
  input test_clk;
  input data_in;
  input enable_in;
  input scan_en;
  wire gated_clock;
  wire free_q;
  wire gated_q;
  wire core_q;
  ICGx1_ASAP7_75t_R stray_gate (.CLK(data_in), .ENA(enable_in), .SE(scan_en), .GCLK(gated_clock));
  DFFHQNx1_ASAP7_75t_R free_flop (.CLK(lane_clk), .D(data_in), .QN(free_q));
  DFFHQNx1_ASAP7_75t_R gated_flop (.CLK(gated_clock), .D(free_q), .QN(gated_q));
  DFFHQNx1_ASAP7_75t_R core_flop (.CLK(core_clk), .D(data_in), .QN(core_q));
endmodule
