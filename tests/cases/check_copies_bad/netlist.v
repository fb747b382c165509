module copy_sample (clk,
    scan_en,
    hs,
    scan_in,
    scan_out,
    tracker);
 input clk;
 input scan_en;
 input [1:0] hs;
 input scan_in;
 output scan_out;
 output [3:0] tracker;

 wire q00;
 wire q01;
 wire q10;
 wire q11;

 SDFHx1_ASAP7_75t_R \g_pair[0].sample_copy[0]$_DFF_P_  (.CLK(clk),
    .D(hs[0]),
    .QN(q00),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \g_pair[0].sample_copy[1]$_DFF_P_  (.CLK(clk),
    .D(hs[1]),
    .QN(q01),
    .SE(scan_en),
    .SI(q00));
 SDFHx1_ASAP7_75t_R \g_pair[1].sample_copy[0]$_DFF_P_  (.CLK(clk),
    .D(hs[0]),
    .QN(q10),
    .SE(scan_en),
    .SI(q01));
 SDFHx1_ASAP7_75t_R \g_pair[1].sample_copy[1]$_DFF_P_  (.CLK(clk),
    .D(hs[1]),
    .QN(q11),
    .SE(scan_en),
    .SI(q10));
 INVx1_ASAP7_75t_R tracker_0 (.A(q00),
    .Y(tracker[0]));
 INVx1_ASAP7_75t_R tracker_1 (.A(q01),
    .Y(tracker[1]));
 INVx1_ASAP7_75t_R tracker_2 (.A(q10),
    .Y(tracker[2]));
 INVx1_ASAP7_75t_R tracker_3 (.A(q01),
    .Y(tracker[3]));
 assign scan_out = q11;
endmodule
