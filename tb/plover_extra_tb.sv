// Runs of plover_top beyond the sign-off bench: a stall past the lane tag's wrap, and resets at the edges of a transfer.
module plover_extra_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam int  WRAP_CYCLES   = 1 << 20;      // 2^24 samples of the lane tag, 16 a core cycle
  localparam int  STALL_CYCLES  = 1100000;
  localparam int  RESET_CYCLES  = 16;           // minimum reset length, at the slowest clock of the domain
  localparam int  DRAIN_CYCLES  = 20000;
  localparam int  PACKETS       = 2048;
  localparam int  BYTES         = 65536;
  localparam int  BURSTS        = 512;
  localparam int  RELEASES      = 256;
  localparam int  READY_SHARE   = 200;          // out_ready high in 200 of 256 cycles outside a stall
  localparam real UI_PS         = 222.222;      // 4.5 Gb/s, the reset value of TRACKER
  localparam real LPX_PS        = 60000.0;
  localparam real PREPARE_PS    = 60000.0;
  localparam real ZERO_PS       = 122220.0;
  localparam real TRAIL_PS      = 70000.0;

  // A packet's tag belongs to the lane 0 word holding its DI byte, which opened at most 10 lane cycles
  // earlier, and counts the timebase as synchronized into the lane. The timebase starts 3 to 4 edges after
  // the core reset ends and reaches the lane 4 to 6 cycles later, so the tag lies at most 20 core cycles
  // (320 samples) before the DI byte's first bit on the bench's time scale, and never after it. The timebase
  // reads 0 while the core is in reset, so a word taken before its new count reaches the lane carries
  // count 0, a tag of 15 at most.
  localparam real TAG_SPAN      = 320.0;
  localparam real TAG_AT_ZERO   = 15.0;

  // A lane reset ends 3 to 4 lane edges after its port rises, and LP-11 counts once it has been seen in 4
  // cycles, so an LP-01 that starts 8 lane cycles after the port rises follows a complete LP-11.
  localparam int  ACCESS_CYCLES = 8;

  // CLOCKS
  real  core_period_ps = 711.0;
  logic core_clk = 1'b0;
  logic test_clk = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = period_ns * 1000.0;
    end
    #500;
    forever begin
      core_clk = 1'b1;
      #(core_period_ps / 2.0);
      core_clk = 1'b0;
      #(core_period_ps / 2.0);
    end
  end

  initial forever #2500 test_clk = !test_clk;

  // LANE TRANSMITTERS
  logic [3:0]  lane_clk;
  logic [15:0] lane_hs [4];
  logic [3:0]  lane_lp_dp;
  logic [3:0]  lane_lp_dn;

  plover_tb_lane u_line0 (.lane_number(0), .lane_clk(lane_clk[0]), .hs(lane_hs[0]), .lp_dp(lane_lp_dp[0]), .lp_dn(lane_lp_dn[0]));
  plover_tb_lane u_line1 (.lane_number(1), .lane_clk(lane_clk[1]), .hs(lane_hs[1]), .lp_dp(lane_lp_dp[1]), .lp_dn(lane_lp_dn[1]));
  plover_tb_lane u_line2 (.lane_number(2), .lane_clk(lane_clk[2]), .hs(lane_hs[2]), .lp_dp(lane_lp_dp[2]), .lp_dn(lane_lp_dn[2]));
  plover_tb_lane u_line3 (.lane_number(3), .lane_clk(lane_clk[3]), .hs(lane_hs[3]), .lp_dp(lane_lp_dp[3]), .lp_dn(lane_lp_dn[3]));

  // The lanes run at the ends of the 300 ppm range, as in the drift run.
  initial begin
    u_line0.set_clock(300.0, 0.0);
    u_line1.set_clock(-300.0, 257.0);
    u_line2.set_clock(150.0, 433.0);
    u_line3.set_clock(-150.0, 618.0);
  end

  function automatic real lane_period(input int lane);
    case (lane)
      0: return u_line0.period_ps;
      1: return u_line1.period_ps;
      2: return u_line2.period_ps;
      default: return u_line3.period_ps;
    endcase
  endfunction

  function automatic real data_start(input int lane, input int burst);
    case (lane)
      0: return u_line0.burst_data_start[burst];
      1: return u_line1.burst_data_start[burst];
      2: return u_line2.burst_data_start[burst];
      default: return u_line3.burst_data_start[burst];
    endcase
  endfunction

  function automatic bit lanes_idle();
    return u_line0.idle() && u_line1.idle() && u_line2.idle() && u_line3.idle();
  endfunction

  // DUT
  logic        core_rst_n = 1'b0;
  logic [3:0]  lane_rst_n = 4'h0;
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
  logic        out_ready = 1'b0;
  logic        trig_valid;
  logic [7:0]  trig_slot;
  logic [47:0] trig_tag;
  logic [79:0] scan_out;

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
    .lane_hs0    (lane_hs[0]),
    .lane_lp_dp0 (lane_lp_dp[0]),
    .lane_lp_dn0 (lane_lp_dn[0]),
    .lane_hs1    (lane_hs[1]),
    .lane_lp_dp1 (lane_lp_dp[1]),
    .lane_lp_dn1 (lane_lp_dn[1]),
    .lane_hs2    (lane_hs[2]),
    .lane_lp_dp2 (lane_lp_dp[2]),
    .lane_lp_dn2 (lane_lp_dn[2]),
    .lane_hs3    (lane_hs[3]),
    .lane_lp_dp3 (lane_lp_dp[3]),
    .lane_lp_dn3 (lane_lp_dn[3]),
    .cfg_valid   (cfg_valid),
    .cfg_data    (cfg_data),
    .cfg_last    (cfg_last),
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
    .out_ready   (out_ready),
    .trig_valid  (trig_valid),
    .trig_slot   (trig_slot),
    .trig_tag    (trig_tag),
    .test_clk    (test_clk),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // ERRORS
  string test;
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s (at %0.3f ns)", message, $realtime / 1000.0);
    end
  endtask

  // TIME
  // The timebase restarts with every core reset, so a time in samples counts from the last release before it.
  real    release_ps [RELEASES];
  int     releases = 0;
  bit     started = 1'b0;
  longint core_cycles = 0;          // core edges since the first reset ended

  always @(posedge core_clk) begin
    if (started) begin
      core_cycles++;
    end
  end

  function automatic real timebase_samples(input real t);
    real origin;
    origin = release_ps[0];
    for (int index = 1; index < releases; index++) begin
      if (release_ps[index] <= t) begin
        origin = release_ps[index];
      end
    end
    return 16.0 * (t - origin) / core_period_ps;
  endfunction

  // PACKET GENERATION
  // Short and long CSI-2 packets on four lanes. Every packet is a multiple of 4 bytes, so each DI byte
  // lies on lane 0 and every lane ends a burst on the same row. No DI byte is 0x00 or 0xFF, so no header
  // is held as a possible trailer.
  localparam int REQUIRED      = 0;         // every packet must leave
  localparam int WHOLE_OR_LOST = 1;         // every packet or none
  localparam int PREFIX        = 2;         // the first packets, the last of them possibly cut

  logic [31:0] random_state = 32'h1F2E3D4C;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [5:0] header_ecc(input logic [23:0] header);
    return {^(header & 24'hEFFC00), ^(header & 24'hDF03F0), ^(header & 24'hB8E38E), ^(header & 24'h749A6D),
            ^(header & 24'hF2555B), ^(header & 24'hF12CB7)};
  endfunction

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] value);
    crc ^= {8'd0, value};
    for (int step = 0; step < 8; step++) begin
      crc = crc[0] ? (crc >> 1) ^ 16'h8408 : crc >> 1;
    end
    return crc;
  endfunction

  logic [7:0] expected_byte   [BYTES];
  int         expected_total  = 0;
  int         packet_offset   [PACKETS];
  int         packet_length   [PACKETS];
  int         packet_burst    [PACKETS];
  int         packet_first    [PACKETS];
  bit         packet_fired    [PACKETS];
  logic [47:0] packet_trigger_tag [PACKETS];
  int         packet_total    = 0;
  int         burst_mode      [BURSTS];
  bit         burst_triggers  [BURSTS];
  int         burst_first     [BURSTS + 1];
  int         burst_received  [BURSTS];
  bit         burst_cut       [BURSTS];
  int         burst_total     = 0;
  logic [7:0] burst_data      [BYTES];
  int         burst_length    = 0;

  task automatic add_byte(input logic [7:0] value);
    expected_byte[expected_total % BYTES] = value;
    expected_total++;
    burst_data[burst_length] = value;
    burst_length++;
  endtask

  task automatic open_packet();
    packet_offset[packet_total] = expected_total;
    packet_burst[packet_total]  = burst_total;
    packet_first[packet_total]  = burst_length;
    packet_fired[packet_total]  = 1'b0;
  endtask

  task automatic close_packet();
    packet_length[packet_total] = expected_total - packet_offset[packet_total];
    packet_total++;
  endtask

  task automatic add_short();
    logic [7:0]  types [5] = '{8'h01, 8'h02, 8'h03, 8'h08, 8'h0C};
    logic [7:0]  data_id;
    logic [15:0] value;
    data_id = types[random_word() % 5] | 8'((random_word() % 4) << 6);
    value   = 16'(random_word() % 16'hFFFF + 1);
    open_packet();
    add_byte(data_id);
    add_byte(value[7:0]);
    add_byte(value[15:8]);
    add_byte({2'b00, header_ecc({value, data_id})});
    close_packet();
  endtask

  task automatic add_long(input int length);
    logic [7:0]  types [5] = '{8'h2A, 8'h2B, 8'h1E, 8'h12, 8'h24};
    logic [7:0]  data_id;
    logic [15:0] crc;
    logic [7:0]  value;
    data_id = types[random_word() % 5] | 8'((random_word() % 4) << 6);
    open_packet();
    add_byte(data_id);
    add_byte(8'(length));
    add_byte(8'(length >> 8));
    add_byte({2'b00, header_ecc({16'(length), data_id})});
    crc = 16'hFFFF;
    for (int index = 0; index < length; index++) begin
      value = 8'(random_word());
      add_byte(value);
      crc = crc_byte(crc, value);
    end
    add_byte(crc[7:0]);
    add_byte(crc[15:8]);
    close_packet();
  endtask

  // A burst of the given packets, shorts and longs in turn, on every lane. Lane k starts its LP-01 at the first
  // sample from start_ps plus its skew.
  task automatic send_burst(input int packets, input int longest, input int mode, input bit triggers,
                            input real start_ps, input real skew [4]);
    real delay;
    burst_length = 0;
    burst_mode[burst_total]     = mode;
    burst_triggers[burst_total] = triggers;
    burst_first[burst_total]    = packet_total;
    burst_received[burst_total] = 0;
    burst_cut[burst_total]      = 1'b0;
    for (int index = 0; index < packets; index++) begin
      if (index % 2 == 0) begin
        add_short();
      end else begin
        add_long(2 + 4 * int'(random_word() % (longest / 4)));
      end
    end
    burst_first[burst_total + 1] = packet_total;
    for (int lane = 0; lane < 4; lane++) begin
      delay = start_ps + skew[lane] - $realtime;
      delay = delay > 0.0 ? delay : 0.0;
      case (lane)
        0: u_line0.push_burst(burst_total, UI_PS, delay, 0, 0, PREPARE_PS, ZERO_PS, TRAIL_PS, LPX_PS);
        1: u_line1.push_burst(burst_total, UI_PS, delay, 0, 0, PREPARE_PS, ZERO_PS, TRAIL_PS, LPX_PS);
        2: u_line2.push_burst(burst_total, UI_PS, delay, 0, 0, PREPARE_PS, ZERO_PS, TRAIL_PS, LPX_PS);
        default: u_line3.push_burst(burst_total, UI_PS, delay, 0, 0, PREPARE_PS, ZERO_PS, TRAIL_PS, LPX_PS);
      endcase
      for (int index = lane; index < burst_length; index += 4) begin
        case (lane)
          0: u_line0.push_byte(burst_data[index]);
          1: u_line1.push_byte(burst_data[index]);
          2: u_line2.push_byte(burst_data[index]);
          default: u_line3.push_byte(burst_data[index]);
        endcase
      end
      case (lane)
        0: u_line0.close_item();
        1: u_line1.close_item();
        2: u_line2.close_item();
        default: u_line3.close_item();
      endcase
    end
    if ($test$plusargs("debug")) begin
      $display("burst %0d: %0d bytes, mode %0d, sent at core cycle %0d", burst_total, burst_length, mode, core_cycles);
    end
    burst_total++;
  endtask

  real drift_skew [4] = '{0.0, 2000.0, 700.0, 1400.0};
  real no_skew [4] = '{0.0, 0.0, 0.0, 0.0};

  task automatic send_now(input int packets, input int longest, input int mode, input bit triggers);
    send_burst(packets, longest, mode, triggers, $realtime, drift_skew);
  endtask

  // Time of a packet's DI byte in samples from the last core reset's end, negative when it came before. Every
  // word that leaves after a core reset has its tag from the timebase that this reset restarted.
  function automatic real packet_samples(input int packet);
    return 16.0 * (data_start(0, packet_burst[packet]) + (packet_first[packet] / 4) * 8.0 * UI_PS -
                   release_ps[releases - 1]) / core_period_ps;
  endfunction

  function automatic bit tag_fits(input int packet, input logic [47:0] tag);
    real estimate;
    if (data_start(0, packet_burst[packet]) == 0.0) begin
      return 1'b0;
    end
    estimate = packet_samples(packet);
    return real'(tag) <= (estimate > TAG_AT_ZERO ? estimate : TAG_AT_ZERO) && real'(tag) >= estimate - TAG_SPAN;
  endfunction

  // EVENTS SINCE THE LAST CORE RESET, AS THE COUNTERS SEE THEM
  int counted_packets = 0;
  int counted_triggers = 0;

  // TRIGGER CHECK
  // Slot 0 is enabled with an empty mask, so every header triggers, in header order. A burst that may be lost
  // or cut may also lose its triggers from any header on, and one whose run leaves the slots at reset gives none.
  int next_trigger = 0;

  always @(negedge core_clk) begin
    if (started && trig_valid === 1'b1) begin
      int packet;
      counted_triggers++;
      packet = next_trigger;
      while (packet < packet_total) begin
        int burst;
        burst = packet_burst[packet];
        if (burst_triggers[burst] && tag_fits(packet, trig_tag)) begin
          break;
        end
        if (burst_mode[burst] == REQUIRED && burst_triggers[burst]) begin
          packet = packet_total;
          break;
        end
        packet = burst_first[burst + 1];
      end
      if (packet >= packet_total) begin
        fail($sformatf("trigger with trig_tag %012h fits no packet from packet %0d on", trig_tag, next_trigger));
      end else begin
        if (trig_slot !== 8'h01) begin
          fail($sformatf("burst %0d packet %0d: trig_slot %02h, expected 01", packet_burst[packet], packet, trig_slot));
        end
        packet_fired[packet]       = 1'b1;
        packet_trigger_tag[packet] = trig_tag;
        next_trigger = packet + 1;
      end
    end
  end

  // OUTPUT CHECK
  int          ready_mode = 1;             // 0 high, 1 low, 2 random
  logic [31:0] ready_state = 32'h6A09E667;
  bit          held = 1'b0;
  logic [63:0] held_data;
  logic [56:0] held_control;
  logic [7:0]  received [BYTES];
  int          received_count = 0;
  bit          receiving = 1'b0;
  logic [47:0] received_tag;
  logic        received_trigger;
  int          next_packet = 0;
  int          packets_received = 0;
  int          status_received = 0;
  int          status_total = 0;
  logic [7:0]  status_address [64];
  logic [31:0] status_expected [64];
  logic [31:0] status_mask [64];
  real         status_asked_ps = 0.0;
  logic [47:0] tag_low = '1;
  logic [47:0] tag_high = '0;
  real         longest_hold = 0.0;       // core cycles from a DI byte to its packet's last beat

  function automatic bit bytes_match(input int packet, input int count);
    for (int position = 0; position < count; position++) begin
      if (received[position] !== expected_byte[(packet_offset[packet] + position) % BYTES]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_tag(input int packet);
    if (!tag_fits(packet, received_tag)) begin
      fail($sformatf("burst %0d packet %0d: out_tag %012h, expected within %0.0f samples before %0.1f",
                     packet_burst[packet], packet, received_tag, TAG_SPAN, packet_samples(packet)));
    end
    if (!burst_triggers[packet_burst[packet]] || (!packet_fired[packet] && burst_mode[packet_burst[packet]] != REQUIRED)) begin
      if (received_trigger !== 1'b0) begin
        fail($sformatf("burst %0d packet %0d: out_trigger 1 without a trigger", packet_burst[packet], packet));
      end
    end else if (!packet_fired[packet]) begin
      fail($sformatf("burst %0d packet %0d: left without its trigger", packet_burst[packet], packet));
    end else if (received_trigger !== 1'b1 || received_tag !== packet_trigger_tag[packet]) begin
      fail($sformatf("burst %0d packet %0d: out_trigger %b and out_tag %012h, its trigger gave trig_tag %012h",
                     packet_burst[packet], packet, received_trigger, received_tag, packet_trigger_tag[packet]));
    end
    if ((timebase_samples($realtime) - packet_samples(packet)) / 16.0 > longest_hold) begin
      longest_hold = (timebase_samples($realtime) - packet_samples(packet)) / 16.0;
    end
    tag_low  = received_tag < tag_low ? received_tag : tag_low;
    tag_high = received_tag > tag_high ? received_tag : tag_high;
  endtask

  // A packet that ended with out_eop, or that a core reset cut off (aborted).
  task automatic packet_done(input logic error, input bit aborted);
    int packet;
    packet = next_packet;
    packets_received++;
    while (packet < packet_total) begin
      int burst;
      burst = packet_burst[packet];
      if (!aborted && !error && received_count == packet_length[packet] && bytes_match(packet, received_count)) begin
        check_tag(packet);
        burst_received[burst]++;
        next_packet = packet + 1;
        if ($test$plusargs("debug")) begin
          $display("packet %0d burst %0d: %0d bytes, tag %012h, DI byte at %0.1f samples", packet, burst,
                   received_count, received_tag, packet_samples(packet));
        end
        return;
      end
      if (burst_mode[burst] == PREFIX && (aborted || error) && received_count <= packet_length[packet] &&
          bytes_match(packet, received_count)) begin
        check_tag(packet);
        burst_cut[burst] = 1'b1;
        next_packet = burst_first[burst + 1];
        return;
      end
      if (burst_mode[burst] == PREFIX || (burst_mode[burst] == WHOLE_OR_LOST && burst_received[burst] == 0)) begin
        packet = burst_first[burst + 1];
        continue;
      end
      break;
    end
    if (packet >= packet_total) begin
      fail($sformatf("packet of %0d bytes (error %b) after the last one expected", received_count, error));
    end else begin
      fail($sformatf("burst %0d packet %0d: got %0d bytes with error %b, expected %0d bytes (%02h %02h %02h %02h)",
                     packet_burst[packet], packet, received_count, error, packet_length[packet], received[0],
                     received[1], received[2], received[3]));
      next_packet = packet + 1;
    end
  endtask

  task automatic status_beat();
    real latest;
    if (status_received >= status_total) begin
      fail($sformatf("status beat %02h %08h with no read open", out_data[39:32], out_data[31:0]));
      return;
    end
    if (out_data[39:32] != status_address[status_received] ||
        ((out_data[31:0] ^ status_expected[status_received]) & status_mask[status_received]) != 0) begin
      fail($sformatf("status beat %0d: address %02h value %08h, expected address %02h value %08h mask %08h",
                     status_received, out_data[39:32], out_data[31:0], status_address[status_received],
                     status_expected[status_received], status_mask[status_received]));
    end

    // The beat's tag is the timebase when the read was decoded, after the read's last word was taken.
    latest = timebase_samples($realtime);
    if (real'(out_tag) > latest || real'(out_tag) < timebase_samples(status_asked_ps) - 16.0 * 8.0) begin
      fail($sformatf("status beat %0d: out_tag %012h, expected between %0.1f and %0.1f", status_received, out_tag,
                     timebase_samples(status_asked_ps) - 16.0 * 8.0, latest));
    end
    status_received++;
  endtask

  // Inputs change at the falling edge, and a beat with out_valid and out_ready high moves at the next
  // rising edge. No beat is taken while the core reset port is low.
  always @(negedge core_clk) begin
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 17;
    ready_state ^= ready_state << 5;
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = 1'b0;
      default: out_ready = ready_state[7:0] < READY_SHARE;
    endcase
    if (core_rst_n !== 1'b1) begin
      out_ready = 1'b0;
    end
    if (started && core_rst_n !== 1'b1) begin
      if (receiving) begin
        packet_done(1'b0, 1'b1);
      end
      held      = 1'b0;
      receiving = 1'b0;
    end else if (started && core_cycles > 8) begin
      if (held && (out_valid !== 1'b1 || out_data !== held_data ||
                   {out_sop, out_eop, out_bytes, out_error, out_trigger, out_status, out_tag} !== held_control)) begin
        fail("output beat changed while out_ready was low");
      end
      held         = out_valid === 1'b1 && out_ready === 1'b0;
      held_data    = out_data;
      held_control = {out_sop, out_eop, out_bytes, out_error, out_trigger, out_status, out_tag};

      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        if ($isunknown({out_data, out_sop, out_eop, out_bytes, out_error, out_trigger, out_status, out_tag})) begin
          fail("unknown bits in an output beat");
        end else if (out_status) begin
          status_beat();
        end else begin
          if (out_sop) begin
            if (receiving) begin
              fail("sop inside a packet");
            end
            receiving        = 1'b1;
            received_count   = 0;
            received_tag     = out_tag;
            received_trigger = out_trigger;
          end else if (!receiving) begin
            fail("beat without sop outside a packet");
          end
          if (out_tag !== received_tag || out_trigger !== received_trigger) begin
            fail("out_tag or out_trigger changed within a packet");
          end
          for (int position = 0; position < int'(out_bytes) && position < 8; position++) begin
            if (received_count < BYTES) begin
              received[received_count] = out_data[8 * position +: 8];
            end
            received_count++;
          end
          if (out_eop && receiving) begin
            receiving = 1'b0;
            counted_packets++;
            packet_done(out_error, 1'b0);
          end
        end
      end
    end
  end

  // Handshake outputs are low from the reset synchronizer's last stage until the reset ends.
  real core_assert_ps = 0.0;

  always @(negedge core_clk) begin
    if (started && core_rst_n === 1'b0 && $realtime - core_assert_ps > 4.0 * core_period_ps &&
        (cfg_ready !== 1'b0 || out_valid !== 1'b0 || trig_valid !== 1'b0)) begin
      fail("cfg_ready, out_valid or trig_valid high while the core is in reset");
    end
    if (started && core_rst_n === 1'b1 && $isunknown({cfg_ready, out_valid, trig_valid})) begin
      fail("handshake output unknown");
    end
  end

  // CONFIGURATION PORT
  // Called at a falling edge. The word moves at the next rising edge with cfg_ready high.
  task automatic cfg_word(input logic [31:0] data, input logic last, output real accepted);
    cfg_valid = 1'b1;
    cfg_data  = data;
    cfg_last  = last;
    while (cfg_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    accepted = $realtime + core_period_ps / 2.0;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cfg_last  = 1'b0;
  endtask

  // After a core reset the first packet is dropped, so a dummy write of CONTROL's reset value goes first.
  // Presented in the first cycle after the release, it must be taken in the first cycle after the reset
  // ends, 3 to 4 edges after the release. Slot 0 then matches every header.
  task automatic configure(input bit first_cycle);
    real accepted;
    cfg_word({4'h1, 4'h0, 8'd1, 8'h00, 8'h01}, 1'b0, accepted);
    if (first_cycle && accepted - release_ps[releases - 1] > 6.0 * core_period_ps) begin
      fail($sformatf("first configuration word after a core reset taken %0.1f cycles after the release",
                     (accepted - release_ps[releases - 1]) / core_period_ps));
    end
    cfg_word(32'h0000_0002, 1'b1, accepted);
    cfg_word({4'h1, 4'h0, 8'd1, 8'h00, 8'h08}, 1'b0, accepted);
    cfg_word(32'h0000_0001, 1'b1, accepted);
  endtask

  // A read of the counters from OVERFLOWS to NO_SYNC 3. A mask of 0 leaves a register unchecked.
  task automatic read_counters(input int deskew_errors, input logic [31:0] deskew_mask);
    real accepted;
    logic [31:0] values [12];
    logic [31:0] masks [12];
    values = '{32'd0, 32'(deskew_errors), 32'd0, 32'd0, 32'd0, 32'(counted_packets), 32'(counted_triggers), 32'h0F,
               32'd0, 32'd0, 32'd0, 32'd0};
    masks  = '{32'hFFFF, deskew_mask, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFF, 32'hFFFF,
               32'hFFFF, 32'hFFFF, 32'hFFFF};
    for (int index = 0; index < 12; index++) begin
      status_address[status_total + index]  = 8'h20 + 8'(index);
      status_expected[status_total + index] = values[index];
      status_mask[status_total + index]     = masks[index];
    end
    status_total += 12;
    status_asked_ps = $realtime;
    cfg_word({4'h2, 4'h0, 8'd12, 8'h00, 8'h20}, 1'b1, accepted);
  endtask

  // RESETS
  // Each reset is held for 16 cycles of the slowest clock of its domain's logic: a lane reset covers its lane
  // clock and core_clk, the core reset core_clk and every lane clock.
  function automatic real reset_length(input int domain);
    real slowest;
    slowest = core_period_ps;
    for (int lane = 0; lane < 4; lane++) begin
      if (domain == 0 || domain == lane + 1) begin
        slowest = lane_period(lane) > slowest ? lane_period(lane) : slowest;
      end
    end
    return RESET_CYCLES * slowest;
  endfunction

  task automatic assert_reset(input int domain);
    if (domain == 0) begin
      core_rst_n     = 1'b0;
      core_assert_ps = $realtime;
    end else begin
      lane_rst_n[domain - 1] = 1'b0;
    end
  endtask

  task automatic release_reset(input int domain);
    if (domain == 0) begin
      core_rst_n = 1'b1;
      release_ps[releases] = $realtime;
      releases++;
      counted_packets  = 0;
      counted_triggers = 0;
    end else begin
      lane_rst_n[domain - 1] = 1'b1;
    end
  endtask

  task automatic pulse_reset(input int domain);
    assert_reset(domain);
    #(reset_length(domain));
    release_reset(domain);
  endtask

  // SEQUENCE
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_until(input longint cycle);
    while (core_cycles < cycle) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_lanes();
    longint limit;
    limit = core_cycles + 30000;
    while (!lanes_idle()) begin
      @(negedge core_clk);
      if (core_cycles > limit) begin
        fail("lane transmitters did not finish");
        return;
      end
    end
  endtask

  // Waits until every packet of the bursts sent so far has left or is known lost, and every status beat.
  function automatic bit output_done();
    if (status_received < status_total || receiving) begin
      return 1'b0;
    end
    for (int packet = next_packet; packet < packet_total; packet++) begin
      if (burst_mode[packet_burst[packet]] == REQUIRED ||
          (burst_mode[packet_burst[packet]] == WHOLE_OR_LOST && burst_received[packet_burst[packet]] != 0)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain();
    longint limit;
    limit = core_cycles + DRAIN_CYCLES;
    while (!output_done()) begin
      @(negedge core_clk);
      if (core_cycles > limit) begin
        fail($sformatf("output did not drain: next packet %0d of %0d, %0d of %0d status beats", next_packet,
                       packet_total, status_received, status_total));
        return;
      end
    end
    // Optional packets still to come would follow within the store's read latency.
    wait_cycles(200);
  endtask

  function automatic int lost_bursts(input int from);
    int lost;
    lost = 0;
    for (int burst = from; burst < burst_total; burst++) begin
      if (burst_mode[burst] != REQUIRED && burst_received[burst] == 0 && !burst_cut[burst]) begin
        lost++;
      end
    end
    return lost;
  endfunction

  // RUNS
  longint stall_from;
  longint stall_to;

  // Output stall past the wrap of the 24-bit lane tag. The first two bursts are held for more than one wrap,
  // and the second reaches the packet parser only after the stall. The burst near the wrap has its first
  // packets before it and its last after it, and one more follows the wrap.
  task automatic long_stall();
    int wrap_first;
    ready_mode = 2;
    send_now(6, 40, REQUIRED, 1'b1);
    wait_lanes();
    drain();

    ready_mode = 0;
    wait_until(core_cycles + 100);
    ready_mode = 1;
    stall_from = core_cycles;
    send_now(8, 40, REQUIRED, 1'b1);
    wait_lanes();
    send_now(8, 40, REQUIRED, 1'b1);
    wait_lanes();
    wait_until(WRAP_CYCLES / 2);
    send_now(8, 40, REQUIRED, 1'b1);
    wait_lanes();
    wait_until(WRAP_CYCLES - 700);
    wrap_first = packet_total;
    send_now(48, 80, REQUIRED, 1'b1);
    wait_lanes();
    if (packet_samples(wrap_first) > 2.0 ** 24 - TAG_SPAN || packet_samples(packet_total - 1) < 2.0 ** 24 + TAG_SPAN) begin
      fail($sformatf("burst %0d does not straddle the wrap: DI bytes from %0.1f to %0.1f samples", burst_total - 1,
                     packet_samples(wrap_first), packet_samples(packet_total - 1)));
    end
    wait_until(WRAP_CYCLES + 5000);
    send_now(8, 40, REQUIRED, 1'b1);
    wait_lanes();
    wait_until(stall_from + STALL_CYCLES);
    stall_to = core_cycles;
    if (packets_received != 6) begin
      fail($sformatf("%0d packets left during the stall", packets_received - 6));
    end
    ready_mode = 2;
    drain();

    send_now(6, 40, REQUIRED, 1'b1);
    wait_lanes();
    drain();
    read_counters(0, 32'hFFFF);
    drain();
    if (longest_hold <= WRAP_CYCLES) begin
      fail($sformatf("no packet was held longer than the lane tag's wrap (longest %0.0f core cycles)", longest_hold));
    end
    $display("stall of %0d core cycles (%0.1f us), %0d cycles more than the lane tag's wrap", stall_to - stall_from,
             (stall_to - stall_from) * core_period_ps / 1.0e6, stall_to - stall_from - WRAP_CYCLES);
    $display("%0d packet tags checked, from %012h to %012h, longest hold %0.0f core cycles", packets_received,
             tag_low, tag_high, longest_hold);
    $display("FIGURE stall_cycles %0d", stall_to - stall_from);
  endtask

  // Each lane reset alone at its minimum length with the lanes idle, and a burst whose LP-01 starts 0 to 12
  // lane cycles after the reset port rises. From 8 cycles on the LP-11 before it is complete after the reset,
  // and the burst must leave whole. An earlier one may be lost as a whole, as one deskew error.
  task automatic lane_access();
    int  first;
    real release_at;
    real period;
    ready_mode = 2;
    send_now(4, 40, REQUIRED, 1'b1);
    wait_lanes();
    drain();
    first = burst_total;
    for (int lane = 0; lane < 4; lane++) begin
      for (int offset = 0; offset <= 12; offset++) begin
        wait_cycles(200);
        #(offset * 53.0);
        period = lane_period(lane);
        release_at = $realtime + reset_length(lane + 1);
        assert_reset(lane + 1);
        send_burst(4, 24, offset >= ACCESS_CYCLES ? REQUIRED : WHOLE_OR_LOST, 1'b1, release_at + offset * period,
                   no_skew);
        #(release_at - $realtime);
        release_reset(lane + 1);
        wait_lanes();
        drain();
        $display("lane %0d reset, LP-01 %0d lane cycles after its release: burst %s", lane, offset,
                 burst_received[burst_total - 1] != 0 ? "kept" : "lost");
      end
    end
    read_counters(lost_bursts(first), 32'hFFFF);
    drain();
    $display("%0d of %0d bursts after a lane reset lost, all with LP-01 before %0d lane cycles", lost_bursts(first),
             burst_total - first, ACCESS_CYCLES);
  endtask

  // A core reset and one lane reset together in mid-burst, the lane's starting 24 cycles before the core's to
  // 24 after, each at its minimum length. The configuration port is used in the first cycle after the core
  // reset ends, and the next burst must leave whole with its triggers.
  task automatic reset_overlap();
    int shifts [13] = '{-24, -16, -8, -4, -2, -1, 0, 1, 2, 4, 8, 16, 24};
    ready_mode = 2;
    send_now(4, 40, REQUIRED, 1'b1);
    wait_lanes();
    drain();
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 13; index++) begin
        real core_at;
        real lane_at;
        send_now(12, 60, PREFIX, 1'b1);
        wait_cycles(380 + 7 * index);
        #(lane * 89.0);
        core_at = $realtime + (shifts[index] < 0 ? -shifts[index] * core_period_ps : 0.0);
        lane_at = $realtime + (shifts[index] > 0 ? shifts[index] * core_period_ps : 0.0);
        fork
          begin
            #(core_at - $realtime);
            pulse_reset(0);
            @(negedge core_clk);
            configure(1'b1);
          end
          begin
            #(lane_at - $realtime);
            pulse_reset(lane + 1);
          end
        join
        wait_lanes();
        wait_cycles(100);
        send_now(6, 40, REQUIRED, 1'b1);
        wait_lanes();
        drain();
      end
    end
    read_counters(0, 32'h0);
    drain();
    $display("%0d resets of the core with a lane reset around it, each followed by a whole burst", 4 * 13);
  endtask

  // A core reset alone whose end falls from 30 cycles before to 10 after the cycle in which lane 0's SOT word
  // would reach the elastic buffer, at three phases a cycle. The burst leaves whole, with tags of the restarted
  // timebase, or not at all. The slots are at reset, so it gives no trigger. A burst after each must leave whole.
  task automatic core_sot();
    int  first;
    real sot_at;
    ready_mode = 2;
    send_now(4, 40, REQUIRED, 1'b1);
    wait_lanes();
    drain();
    first = burst_total;
    for (int step = 0; step < 123; step++) begin
      real start;
      int  offset;
      offset = step / 3 - 30;
      wait_cycles(200);
      start = $realtime + 2.0 * reset_length(0);

      // Data starts after LP-01, LP-00, HS-zero and the sync byte. The SOT word closes 32 bits later and
      // takes about 9 lane cycles to the elastic buffer.
      sot_at = start + LPX_PS + PREPARE_PS + ZERO_PS + 8.0 * UI_PS + 32.0 * UI_PS + 9.0 * lane_period(0);
      send_burst(4, 24, WHOLE_OR_LOST, 1'b0, start, drift_skew);
      #(sot_at + offset * core_period_ps + (step % 3) * 237.0 - reset_length(0) - $realtime);
      pulse_reset(0);
      @(negedge core_clk);
      wait_lanes();
      drain();
      $display("core reset ending %0d cycles and %0d ps from the SOT word: burst %s", offset, (step % 3) * 237,
               burst_received[burst_total - 1] != 0 ? "kept" : "lost");
      configure(1'b0);
      wait_cycles(60);
      send_now(4, 40, REQUIRED, 1'b1);
      wait_lanes();
      drain();
    end
    read_counters(0, 32'h0);
    drain();
    $display("%0d of %0d bursts across a core reset's end lost", lost_bursts(first), (burst_total - first) / 2);
  endtask

  initial begin
    // Every reset together for 16 cycles of the slowest clock, every clock running.
    if (!$value$plusargs("test=%s", test)) begin
      test = "long_stall";
    end
    #(1000.0 + 3.0 * 711.0);
    @(negedge core_clk);
    #(reset_length(0));
    release_ps[0] = $realtime;
    releases      = 1;
    core_rst_n    = 1'b1;
    lane_rst_n    = 4'hF;
    started       = 1'b1;
    @(negedge core_clk);
    configure(1'b1);
    wait_cycles(200);
    case (test)
      "long_stall":    long_stall();
      "lane_access":   lane_access();
      "reset_overlap": reset_overlap();
      "core_sot":      core_sot();
      default:         fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  initial begin
    #((STALL_CYCLES + 200000) * 711.0 * 1.1);
    fail("watchdog");
    finish_run();
  end

  // RESULTS
  task automatic finish_run();
    for (int burst = 0; burst < burst_total; burst++) begin
      if (burst_mode[burst] == REQUIRED && burst_received[burst] != burst_first[burst + 1] - burst_first[burst]) begin
        fail($sformatf("burst %0d: %0d of %0d packets left", burst, burst_received[burst],
                       burst_first[burst + 1] - burst_first[burst]));
      end
      if (burst_mode[burst] == WHOLE_OR_LOST && burst_received[burst] != 0 &&
          burst_received[burst] != burst_first[burst + 1] - burst_first[burst]) begin
        fail($sformatf("burst %0d: cut after %0d of %0d packets", burst, burst_received[burst],
                       burst_first[burst + 1] - burst_first[burst]));
      end
    end
    if (status_received != status_total) begin
      fail($sformatf("%0d of %0d status beats", status_received, status_total));
    end
    $display("test %s: %0d packets received in %0d bursts sent, %0d bursts lost, %0d status beats, %0d core cycles",
             test, packets_received, burst_total, lost_bursts(0), status_received, core_cycles);
    $display("FIGURE cycles %0d", core_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
