module scan_sample (core_clk,
    test_clk,
    test_mode,
    scan_en,
    data,
    scan_in,
    scan_out);
 input core_clk;
 input test_clk;
 input test_mode;
 input scan_en;
 input data;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire clk;
 wire func_select;
 wire clk_leaf;
 wire data_n;
 wire cut_tie;
 wire q00;
 wire q01;
 wire q02;
 wire q03;
 wire q10;
 wire q11;
 wire q12;
 wire q13;
 wire q20;
 wire q21;
 wire q22;
 wire q23;

 INVx1_ASAP7_75t_R u_select_inverter (.Y(func_select),
    .A(test_mode));
 AO22x1_ASAP7_75t_R u_cell (.Y(clk),
    .A1(core_clk),
    .A2(func_select),
    .B1(test_clk),
    .B2(test_mode));
 BUFx2_ASAP7_75t_R clkbuf_0 (.Y(clk_leaf),
    .A(clk));
 INVx1_ASAP7_75t_L data_inverter (.Y(data_n),
    .A(data));
 TIELOx1_ASAP7_75t_R cut_tie_cell (.L(cut_tie));
 TAPCELL_ASAP7_75t_R TAP_0 ();

 SDFHx1_ASAP7_75t_R f00 (.CLK(clk),
    .QN(q00),
    .D(data_n),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L f01 (.CLK(clk_leaf),
    .QN(q01),
    .D(q00),
    .SE(scan_en),
    .SI(q00));
 SDFHx2_ASAP7_75t_R f02 (.CLK(clk),
    .QN(q02),
    .D(q01),
    .SE(scan_en),
    .SI(q01));
 SDFHx1_ASAP7_75t_SL f03 (.CLK(clk_leaf),
    .QN(q03),
    .D(data),
    .SE(scan_en),
    .SI(q02));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.Y(scan_out[0]),
    .A(q03));

 SDFHx1_ASAP7_75t_R f10 (.CLK(clk),
    .QN(q10),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R f11 (.CLK(clk),
    .QN(q11),
    .D(q10),
    .SE(scan_en),
    .SI(q10));
 SDFHx1_ASAP7_75t_R f12 (.CLK(clk_leaf),
    .QN(q12),
    .D(q11),
    .SE(scan_en),
    .SI(cut_tie));
 SDFHx1_ASAP7_75t_R f13 (.CLK(clk),
    .QN(q13),
    .D(q12),
    .SE(scan_en),
    .SI(q12));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.Y(scan_out[1]),
    .A(q13));

 SDFHx1_ASAP7_75t_R f20 (.CLK(clk),
    .QN(q20),
    .D(data_n),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R f21 (.CLK(clk),
    .QN(q21),
    .D(q20),
    .SE(scan_en),
    .SI(q22));
 SDFHx1_ASAP7_75t_R f22 (.CLK(clk_leaf),
    .QN(q22),
    .D(q21),
    .SE(scan_en),
    .SI(q20));
 SDFHx1_ASAP7_75t_R f23 (.CLK(clk),
    .QN(q23),
    .D(q22),
    .SE(scan_en),
    .SI(q21));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.Y(scan_out[2]),
    .A(q23));
endmodule
