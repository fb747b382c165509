// Four-state run of the top from an unknown start through the power-up reset, with no unknown control output after it.
module reset_x_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam real CORE_PERIOD = 711.0;
  localparam real TEST_PERIOD = 5000.0;
  localparam int  RESET_EDGES = 16;      // minimum reset length, in cycles of each clock of the domain
  localparam int  CHECK_FROM = 8;        // core edges into the reset, when its synchronizer has acted
  localparam int  CHECK_CYCLES = 1500;   // core cycles checked
  localparam int  REPORTED = 3;          // misses printed a signal

  // CLOCKS
  logic       core_clk = 1'b0;
  logic       test_clk = 1'b0;
  logic [3:0] lane_clk;

  initial forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  initial forever #(TEST_PERIOD / 2.0) test_clk = !test_clk;

  // LANE TRANSMITTERS
  logic [15:0] lane_hs [4];
  logic [3:0]  lane_lp_dp;
  logic [3:0]  lane_lp_dn;
  logic [15:0] hs_in [4];
  logic [3:0]  lp_dp_in;
  logic [3:0]  lp_dn_in;

  plover_tb_lane u_line0 (.lane_number(0), .lane_clk(lane_clk[0]), .hs(lane_hs[0]), .lp_dp(lane_lp_dp[0]), .lp_dn(lane_lp_dn[0]));
  plover_tb_lane u_line1 (.lane_number(1), .lane_clk(lane_clk[1]), .hs(lane_hs[1]), .lp_dp(lane_lp_dp[1]), .lp_dn(lane_lp_dn[1]));
  plover_tb_lane u_line2 (.lane_number(2), .lane_clk(lane_clk[2]), .hs(lane_hs[2]), .lp_dp(lane_lp_dp[2]), .lp_dn(lane_lp_dn[2]));
  plover_tb_lane u_line3 (.lane_number(3), .lane_clk(lane_clk[3]), .hs(lane_hs[3]), .lp_dp(lane_lp_dp[3]), .lp_dn(lane_lp_dn[3]));

  // Lane clocks off core_clk by a few tens of ppm, each with its own phase.
  initial begin
    u_line0.set_clock(60.0, 0.0);
    u_line1.set_clock(-90.0, 173.0);
    u_line2.set_clock(120.0, 291.0);
    u_line3.set_clock(-40.0, 452.0);
  end

  // DUT
  logic        core_rst_n = 1'b0;
  logic [3:0]  lane_rst_n = 4'b0000;
  logic        cfg_valid = 1'b0;
  logic [31:0] cfg_data = '0;
  logic        cfg_last = 1'b0;
  logic        cfg_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_sop;
  logic        out_eop;
  logic [3:0]  out_bytes;
  logic        out_error;
  logic        out_trigger;
  logic        out_status;
  logic [47:0] out_tag;
  logic        out_ready = 1'b1;
  logic        trig_valid;
  logic [7:0]  trig_slot;
  logic [47:0] trig_tag;
  logic [79:0] scan_out;

  // With +x_inputs every data and handshake input is unknown while its domain's reset port is
  // asserted, since no port may take a transfer then.
  bit x_inputs;
  logic        cfg_valid_in;
  logic [31:0] cfg_data_in;
  logic        cfg_last_in;
  logic        out_ready_in;

  initial x_inputs = $test$plusargs("x_inputs");

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_inputs
    assign hs_in[lane]    = x_inputs && !lane_rst_n[lane] ? 'x : lane_hs[lane];
    assign lp_dp_in[lane] = x_inputs && !lane_rst_n[lane] ? 'x : lane_lp_dp[lane];
    assign lp_dn_in[lane] = x_inputs && !lane_rst_n[lane] ? 'x : lane_lp_dn[lane];
  end
  assign cfg_valid_in = x_inputs && !core_rst_n ? 'x : cfg_valid;
  assign cfg_data_in  = x_inputs && !core_rst_n ? 'x : cfg_data;
  assign cfg_last_in  = x_inputs && !core_rst_n ? 'x : cfg_last;
  assign out_ready_in = x_inputs && !core_rst_n ? 'x : out_ready;

  plover_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_hs0    (hs_in[0]),
    .lane_lp_dp0 (lp_dp_in[0]),
    .lane_lp_dn0 (lp_dn_in[0]),
    .lane_hs1    (hs_in[1]),
    .lane_lp_dp1 (lp_dp_in[1]),
    .lane_lp_dn1 (lp_dn_in[1]),
    .lane_hs2    (hs_in[2]),
    .lane_lp_dp2 (lp_dp_in[2]),
    .lane_lp_dn2 (lp_dn_in[2]),
    .lane_hs3    (hs_in[3]),
    .lane_lp_dp3 (lp_dp_in[3]),
    .lane_lp_dn3 (lp_dn_in[3]),
    .cfg_valid   (cfg_valid_in),
    .cfg_data    (cfg_data_in),
    .cfg_last    (cfg_last_in),
    .cfg_ready   (cfg_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_bytes   (out_bytes),
    .out_error   (out_error),
    .out_trigger (out_trigger),
    .out_status  (out_status),
    .out_tag     (out_tag),
    .out_ready   (out_ready_in),
    .trig_valid  (trig_valid),
    .trig_slot   (trig_slot),
    .trig_tag    (trig_tag),
    .test_clk    (test_clk),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (80'b0),
    .scan_out    (scan_out)
  );

  // PARTITION OUTPUTS
  // Read at the partitions' own ports, since most of them reach no top port.
  logic [3:0]  word_valid;
  logic [63:0] word_data [4];
  logic [3:0]  set_ack;
  logic [3:0]  lane_ready;
  logic [3:0]  burst_active;
  logic [3:0]  burst_locked;
  logic [3:0]  burst_error;

  assign word_valid   = {dut.u_lane3.word_valid, dut.u_lane2.word_valid, dut.u_lane1.word_valid, dut.u_lane0.word_valid};
  assign word_data[0] = dut.u_lane0.word_data;
  assign word_data[1] = dut.u_lane1.word_data;
  assign word_data[2] = dut.u_lane2.word_data;
  assign word_data[3] = dut.u_lane3.word_data;
  assign set_ack      = {dut.u_lane3.set_ack, dut.u_lane2.set_ack, dut.u_lane1.set_ack, dut.u_lane0.set_ack};
  assign lane_ready   = {dut.u_lane3.lane_ready, dut.u_lane2.lane_ready, dut.u_lane1.lane_ready, dut.u_lane0.lane_ready};
  assign burst_active = {dut.u_lane3.burst_active, dut.u_lane2.burst_active, dut.u_lane1.burst_active,
                         dut.u_lane0.burst_active};
  assign burst_locked = {dut.u_lane3.burst_locked, dut.u_lane2.burst_locked, dut.u_lane1.burst_locked,
                         dut.u_lane0.burst_locked};
  assign burst_error  = {dut.u_lane3.burst_error, dut.u_lane2.burst_error, dut.u_lane1.burst_error,
                         dut.u_lane0.burst_error};

  // POWER-UP RESET
  // Every reset is asserted from the start and released once each clock of its domain has had
  // exactly RESET_EDGES rising edges: core_clk and every lane clock for the core reset, the lane
  // clock and core_clk for a lane reset.
  int core_edges = 0;
  int lane_edges [4] = '{default: 0};

  always @(posedge core_clk) core_edges++;
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_edges
    always @(posedge lane_clk[lane]) lane_edges[lane]++;
  end

  function automatic bit lane_long_enough(input int lane);
    return lane_edges[lane] >= RESET_EDGES && core_edges >= RESET_EDGES;
  endfunction

  bit checking = 1'b0;
  bit released = 1'b0;

  initial begin
    wait (core_edges >= CHECK_FROM);
    @(negedge core_clk);
    checking = 1'b1;
  end

  initial begin
    wait (core_edges >= RESET_EDGES && lane_edges[0] >= RESET_EDGES && lane_edges[1] >= RESET_EDGES
          && lane_edges[2] >= RESET_EDGES && lane_edges[3] >= RESET_EDGES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released = 1'b1;
    $display("core reset released at %0.3f ns after %0d core edges", $realtime / 1000.0, core_edges);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_release
    initial begin
      wait (lane_long_enough(lane));
      @(negedge lane_clk[lane]);
      lane_rst_n[lane] = 1'b1;
      $display("lane %0d reset released at %0.3f ns after %0d lane edges", lane, $realtime / 1000.0,
               lane_edges[lane]);
    end
  end

  // X CHECKS
  // Every control output is known in every core cycle from the eighth edge of the reset on,
  // and data are known whenever their valid is high.
  int misses = 0;
  int cycles = 0;
  int status_beats = 0;
  int packet_beats = 0;
  int triggers = 0;
  int words [4] = '{default: 0};
  int seen [string];

  task automatic unknown(input string name, input logic [63:0] value);
    if (!seen.exists(name)) begin
      seen[name] = 0;
    end
    seen[name]++;
    misses++;
    if (seen[name] <= REPORTED) begin
      $display("MISS %s is %0h at %0.3f ns, %s", name, value, $realtime / 1000.0,
               released ? "after the core reset" : "in the core reset");
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      cycles++;
      if ($isunknown(cfg_ready)) unknown("cfg_ready", 64'(cfg_ready));
      if ($isunknown(out_valid)) unknown("out_valid", 64'(out_valid));
      if ($isunknown(out_sop)) unknown("out_sop", 64'(out_sop));
      if ($isunknown(out_eop)) unknown("out_eop", 64'(out_eop));
      if ($isunknown(out_status)) unknown("out_status", 64'(out_status));
      if ($isunknown(trig_valid)) unknown("trig_valid", 64'(trig_valid));
      if (out_valid === 1'b1) begin
        if ($isunknown(out_data)) unknown("out_data", out_data);
        if ($isunknown(out_bytes)) unknown("out_bytes", 64'(out_bytes));
        if ($isunknown(out_error)) unknown("out_error", 64'(out_error));
        if ($isunknown(out_trigger)) unknown("out_trigger", 64'(out_trigger));
        if ($isunknown(out_tag)) unknown("out_tag", 64'(out_tag));
      end
      if (trig_valid === 1'b1) begin
        triggers++;
        if ($isunknown(trig_slot)) unknown("trig_slot", 64'(trig_slot));
        if ($isunknown(trig_tag)) unknown("trig_tag", 64'(trig_tag));
      end
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown(word_valid[lane])) unknown($sformatf("u_lane%0d.word_valid", lane), 64'(word_valid[lane]));
        if ($isunknown(set_ack[lane])) unknown($sformatf("u_lane%0d.set_ack", lane), 64'(set_ack[lane]));
        if ($isunknown(lane_ready[lane])) unknown($sformatf("u_lane%0d.lane_ready", lane), 64'(lane_ready[lane]));
        if ($isunknown(burst_active[lane])) begin
          unknown($sformatf("u_lane%0d.burst_active", lane), 64'(burst_active[lane]));
        end
        if ($isunknown(burst_locked[lane])) begin
          unknown($sformatf("u_lane%0d.burst_locked", lane), 64'(burst_locked[lane]));
        end
        if ($isunknown(burst_error[lane])) unknown($sformatf("u_lane%0d.burst_error", lane), 64'(burst_error[lane]));
        if (word_valid[lane] === 1'b1) begin
          words[lane]++;
          if ($isunknown(word_data[lane])) unknown($sformatf("u_lane%0d.word_data", lane), word_data[lane]);
        end
      end

      // The stream is held every fourth cycle, so beats also wait. A beat counts at the edge
      // that takes it.
      out_ready = (cycles % 4) != 3;
      if (out_valid === 1'b1 && out_ready) begin
        if (out_status === 1'b1) status_beats++;
        else packet_beats++;
      end
    end
  end


  // CONFIGURATION
  task automatic send_word(input logic [31:0] word, input bit last);
    cfg_valid = 1'b1;
    cfg_data  = word;
    cfg_last  = last;
    #1;
    while (cfg_ready !== 1'b1) begin
      @(negedge core_clk);
      #1;
    end
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cfg_data  = '0;
    cfg_last  = 1'b0;
  endtask

  function automatic logic [31:0] command(input logic [3:0] opcode, input logic [7:0] count, input logic [7:0] address);
    return {opcode, 4'h0, count, 8'h00, address};
  endfunction

  // BURST
  // A CSI-2 frame start (frame 1) and a RAW8 long packet of 8 bytes, spread byte by byte over
  // the four lanes. Header ECC and payload CRC are from the reference model.
  localparam int BURST_BYTES = 18;
  localparam logic [7:0] BURST [BURST_BYTES] = '{
    8'h00, 8'h01, 8'h00, 8'h1A,
    8'h2A, 8'h08, 8'h00, 8'h35, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88, 8'hB5, 8'h08
  };
  localparam real UI = 222.222;  // 4.5 Gb/s

  task automatic send_burst();
    u_line0.push_burst(0, UI, 0.0, 0, 0, 60000.0, 120000.0 + 10.0 * UI, 70000.0, 60000.0);
    u_line1.push_burst(0, UI, 0.0, 0, 0, 60000.0, 120000.0 + 10.0 * UI, 70000.0, 60000.0);
    u_line2.push_burst(0, UI, 0.0, 0, 0, 60000.0, 120000.0 + 10.0 * UI, 70000.0, 60000.0);
    u_line3.push_burst(0, UI, 0.0, 0, 0, 60000.0, 120000.0 + 10.0 * UI, 70000.0, 60000.0);
    for (int index = 0; index < BURST_BYTES; index++) begin
      case (index % 4)
        0: u_line0.push_byte(BURST[index]);
        1: u_line1.push_byte(BURST[index]);
        2: u_line2.push_byte(BURST[index]);
        default: u_line3.push_byte(BURST[index]);
      endcase
    end
    u_line0.close_item();
    u_line1.close_item();
    u_line2.close_item();
    u_line3.close_item();
  endtask

  // SEQUENCE
  initial begin
    wait (released);
    repeat (8) @(negedge core_clk);

    // The first packet after a core reset is dropped.
    send_word(command(4'h2, 8'd1, 8'h00), 1'b1);

    // Slot 0 enabled with an empty mask, so every header triggers.
    send_word(command(4'h1, 8'd1, 8'h08), 1'b0);
    send_word(32'h0000_0001, 1'b1);
    send_word(command(4'h2, 8'd4, 8'h00), 1'b1);

    send_burst();
    repeat (900) @(negedge core_clk);
    send_word(command(4'h2, 8'd12, 8'h20), 1'b1);

    wait (cycles >= CHECK_CYCLES);

    // SUMMARY
    foreach (seen[name]) begin
      $display("signal %s unknown in %0d cycles", name, seen[name]);
    end
    if (status_beats != 16) begin
      $display("MISS %0d status beats taken, 16 expected, so the read data were not all checked", status_beats);
      misses++;
    end
    if (packet_beats == 0 || triggers == 0) begin
      $display("MISS %0d packet beats and %0d triggers, so packet data were not checked", packet_beats, triggers);
      misses++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (words[lane] == 0) begin
        $display("MISS no lane word from u_lane%0d, so its word_data were not checked", lane);
        misses++;
      end
    end
    $display("FIGURE reset_x_cycles %0d", cycles);
    $display("FIGURE reset_x_status_beats %0d", status_beats);
    $display("FIGURE reset_x_packet_beats %0d", packet_beats);
    $display("FIGURE reset_x_triggers %0d", triggers);
    $display("FIGURE reset_x_lane_words %0d %0d %0d %0d", words[0], words[1], words[2], words[3]);
    $display("FIGURE reset_x_misses %0d", misses);
    if (misses != 0) begin
      $error("RESET_X FAIL: %0d misses", misses);
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20.0 * CHECK_CYCLES * CORE_PERIOD);
    $error("RESET_X FAIL: watchdog after %0d core cycles", cycles);
    $finish;
  end

endmodule
