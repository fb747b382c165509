// Directed cases of plover_top for the review rows and weaknesses that the main bench does not reach.
module plover_cases_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam real CORE_PERIOD = 711.0;
  localparam real SAMPLE = 711.0 / 16.0;
  localparam logic [31:0] TRACKER_RESET = 32'hA036_2500;
  localparam logic [31:0] DESKEW_RESET = 32'h0020_00B4;

  // REGISTER ADDRESSES
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] TRACKER = 8'h02;
  localparam logic [7:0] DESKEW = 8'h03;
  localparam logic [7:0] SLOT_ENABLE = 8'h08;
  localparam logic [7:0] SLOT_BASE = 8'h10;
  localparam logic [7:0] OVERFLOWS = 8'h20;
  localparam logic [7:0] DESKEW_ERRORS = 8'h21;
  localparam logic [7:0] ECC_CORRECTED = 8'h22;
  localparam logic [7:0] ECC_ERRORS = 8'h23;
  localparam logic [7:0] CRC_ERRORS = 8'h24;
  localparam logic [7:0] PACKETS = 8'h25;
  localparam logic [7:0] TRIGGERS = 8'h26;
  localparam logic [7:0] LANE_STATUS = 8'h27;
  localparam logic [7:0] NO_SYNC = 8'h28;

  // Lane flags of the transmitter
  localparam int BAD_SYNC = 1 << 3;
  localparam int NOISE_END = 1 << 1;
  localparam int JITTER = 1 << 2;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic free_test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n = 1'b1;
  logic [3:0] lane_rst_n = 4'hF;
  real  test_period = 5000.0;
  longint unsigned core_cycles = 0;

  initial begin
    #500;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #1250;
    forever begin
      free_test_clk = ~free_test_clk;
      #(test_period / 2.0);
    end
  end

  always @(posedge core_clk) begin
    core_cycles++;
  end

  // DUT
  logic        lane_clk0, lane_clk1, lane_clk2, lane_clk3;
  logic [15:0] lane_hs0, lane_hs1, lane_hs2, lane_hs3;
  logic        lane_lp_dp0, lane_lp_dp1, lane_lp_dp2, lane_lp_dp3;
  logic        lane_lp_dn0, lane_lp_dn1, lane_lp_dn2, lane_lp_dn3;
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

  plover_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk0   (lane_clk0),
    .lane_clk1   (lane_clk1),
    .lane_clk2   (lane_clk2),
    .lane_clk3   (lane_clk3),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_hs0    (lane_hs0),
    .lane_lp_dp0 (lane_lp_dp0),
    .lane_lp_dn0 (lane_lp_dn0),
    .lane_hs1    (lane_hs1),
    .lane_lp_dp1 (lane_lp_dp1),
    .lane_lp_dn1 (lane_lp_dn1),
    .lane_hs2    (lane_hs2),
    .lane_lp_dp2 (lane_lp_dp2),
    .lane_lp_dn2 (lane_lp_dn2),
    .lane_hs3    (lane_hs3),
    .lane_lp_dp3 (lane_lp_dp3),
    .lane_lp_dn3 (lane_lp_dn3),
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
    .test_clk    (free_test_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // LANE TRANSMITTERS
  plover_tb_lane u_lane0 (.lane_number(0), .lane_clk(lane_clk0), .hs(lane_hs0), .lp_dp(lane_lp_dp0), .lp_dn(lane_lp_dn0));
  plover_tb_lane u_lane1 (.lane_number(1), .lane_clk(lane_clk1), .hs(lane_hs1), .lp_dp(lane_lp_dp1), .lp_dn(lane_lp_dn1));
  plover_tb_lane u_lane2 (.lane_number(2), .lane_clk(lane_clk2), .hs(lane_hs2), .lp_dp(lane_lp_dp2), .lp_dn(lane_lp_dn2));
  plover_tb_lane u_lane3 (.lane_number(3), .lane_clk(lane_clk3), .hs(lane_hs3), .lp_dp(lane_lp_dp3), .lp_dn(lane_lp_dn3));

  function automatic bit lanes_idle();
    return u_lane0.idle() && u_lane1.idle() && u_lane2.idle() && u_lane3.idle();
  endfunction

  task automatic lane_clock(input int lane, input real ppm, input real phase);
    case (lane)
      0: u_lane0.set_clock(ppm, phase);
      1: u_lane1.set_clock(ppm, phase);
      2: u_lane2.set_clock(ppm, phase);
      default: u_lane3.set_clock(ppm, phase);
    endcase
  endtask

  // VERDICTS
  // With +bad_expect every check compares against a deliberately wrong expectation, so each one is seen to fail.
  string case_name;
  int    checks_failed = 0;
  int    checks_run = 0;
  bit    bad_expect = 1'b0;

  task automatic check(input string name, input bit ok, input string detail);
    checks_run++;
    if (bad_expect) begin
      ok = !ok;
    end
    if (ok) begin
      $display("CHECK %s.%s PASS: %s", case_name, name, detail);
    end else begin
      checks_failed++;
      $display("CHECK %s.%s FAIL: %s", case_name, name, detail);
      $display("ERROR %s.%s: %s", case_name, name, detail);
    end
  endtask

  task automatic note(input string text);
    $display("NOTE %s: %s", case_name, text);
  endtask

  // PACKETS
  typedef byte unsigned bytes_t[$];

  function automatic logic [5:0] ecc(input logic [23:0] header);
    logic [5:0] value;
    value[0] = ^(header & 24'hF1_2CB7);
    value[1] = ^(header & 24'hF2_555B);
    value[2] = ^(header & 24'h74_9A6D);
    value[3] = ^(header & 24'hB8_E38E);
    value[4] = ^(header & 24'hDF_03F0);
    value[5] = ^(header & 24'hEF_FC00);
    return value;
  endfunction

  function automatic logic [15:0] crc16(input bytes_t data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (data[index]) begin
      crc ^= {8'd0, data[index]};
      repeat (8) begin
        crc = crc[0] ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
      end
    end
    return crc;
  endfunction

  function automatic bytes_t short_packet(input logic [7:0] data_id, input logic [15:0] value);
    bytes_t packet;
    packet = {data_id, value[7:0], value[15:8], {2'b00, ecc({value, data_id})}};
    return packet;
  endfunction

  function automatic bytes_t long_packet(input logic [7:0] data_id, input bytes_t payload, input bit crc_error);
    bytes_t      packet;
    logic [15:0] count;
    logic [15:0] checksum;
    count    = 16'(payload.size());
    checksum = crc16(payload) ^ (crc_error ? 16'h0100 : 16'h0000);
    packet   = {data_id, count[7:0], count[15:8], {2'b00, ecc({count, data_id})}};
    foreach (payload[index]) begin
      packet.push_back(payload[index]);
    end
    packet.push_back(checksum[7:0]);
    packet.push_back(checksum[15:8]);
    return packet;
  endfunction

  function automatic bytes_t flip_bits(input bytes_t packet, input int first, input int second);
    packet[first / 8] ^= 8'(1 << (first % 8));
    if (second >= 0) begin
      packet[second / 8] ^= 8'(1 << (second % 8));
    end
    return packet;
  endfunction

  // Deterministic draws, so that a case repeats exactly.
  int unsigned draw_state = 32'h1234_5678;

  function automatic int unsigned draw();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return draw_state;
  endfunction

  function automatic bytes_t random_bytes(input int count);
    bytes_t data;
    repeat (count) begin
      data.push_back(8'(draw()));
    end
    return data;
  endfunction

  // CSI-2 short and long packets
  function automatic bytes_t csi_short();
    logic [7:0] types [4] = '{8'h01, 8'h02, 8'h03, 8'h08};
    return short_packet(types[draw() % 4] | 8'((draw() % 4) << 6), 16'(draw() % 16'hFFFE + 1));
  endfunction

  function automatic bytes_t csi_long(input int length);
    logic [7:0] types [3] = '{8'h2A, 8'h2B, 8'h1E};
    return long_packet(types[draw() % 3] | 8'((draw() % 4) << 6), random_bytes(length), 1'b0);
  endfunction

  // A lane that must miss its sync sends a bad sync byte, and its bits, with the HS-zero before them and the
  // trailer after, must not hold the sync sequence anywhere.
  function automatic bit holds_sync(input bytes_t data, input int lane, input int lanes);
    logic [7:0] window;
    bit         last;
    bytes_t     line;
    line = {8'h00, 8'h98};
    for (int index = lane; index < data.size(); index += lanes) begin
      line.push_back(data[index]);
    end
    last = line[line.size() - 1][7];
    line.push_back(last ? 8'h00 : 8'hFF);
    line.push_back(last ? 8'h00 : 8'hFF);
    window = '0;
    foreach (line[index]) begin
      for (int position = 0; position < 8; position++) begin
        window = {line[index][position], window[7:1]};
        if (window == 8'hB8) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // EXPECTED PACKETS AND SLOTS
  typedef struct {
    bytes_t      data;
    bit          error;
    logic [31:0] header;
  } expected_t;

  logic [31:0] slot_value [8] = '{default: '0};
  logic [31:0] slot_mask  [8] = '{default: '0};
  logic [7:0]  slot_enable = '0;

  function automatic logic [7:0] slots_of(input logic [31:0] header);
    logic [7:0] slots;
    slots = '0;
    for (int s = 0; s < 8; s++) begin
      if (slot_enable[s] && ((header ^ slot_value[s]) & slot_mask[s]) == 0) begin
        slots[s] = 1'b1;
      end
    end
    return slots;
  endfunction

  function automatic logic [31:0] header_of(input bytes_t packet);
    return {packet[3], packet[2], packet[1], packet[0]};
  endfunction

  // Splits a byte stream into its packets under CSI-2 or DSI rules (no header errors in the stream).
  function automatic void split_packets(input bytes_t data, input bit dsi, ref expected_t packets[$]);
    int position;
    position = 0;
    while (position + 4 <= data.size()) begin
      expected_t   packet;
      logic [5:0]  data_type;
      bit          short;
      int          length;
      data_type = data[position][5:0];
      short = dsi ? (data_type[3:0] >= 4'h1 && data_type[3:0] <= 4'h8) : (data_type <= 6'h0F);
      length = short ? 4 : 6 + int'({data[position + 2], data[position + 1]});
      packet.data = data[position : position + length - 1];
      packet.error = 1'b0;
      packet.header = header_of(packet.data);
      packets.push_back(packet);
      position += length;
    end
  endfunction

  // OUTPUT MONITOR
  // Inputs change at the falling edge, and the DUT and this monitor both see them at the rising edge.
  typedef struct {
    bytes_t      data;
    bit          error;
    bit          trigger;
    logic [47:0] tag;
    logic [43:0] time_count;               // timebase at the first beat
    longint      cycle;
  } received_t;

  typedef struct {
    logic [7:0]  slot;
    logic [47:0] tag;
    longint      cycle;
  } trigger_t;

  received_t   received[$];
  trigger_t    triggers[$];
  logic [7:0]  status_address[$];
  logic [31:0] status_value[$];
  bytes_t      open_bytes;
  bit          open_packet = 1'b0;
  bit          open_trigger;
  logic [47:0] open_tag;
  logic [43:0] open_time;
  longint      last_output = 0;
  int          ready_share = 256;

  always @(negedge core_clk) begin
    out_ready = ready_share >= 256 ? 1'b1 : ready_share <= 0 ? 1'b0 : (draw() % 256) < ready_share;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && out_valid === 1'b1 && out_ready === 1'b1) begin
      last_output = core_cycles;
      if ($test$plusargs("beats")) begin
        $display("BEAT %0d %016h sop %0b eop %0b bytes %0d error %0b trigger %0b status %0b", core_cycles, out_data,
                 out_sop, out_eop, out_bytes, out_error, out_trigger, out_status);
      end
      if (out_status) begin
        status_address.push_back(out_data[39:32]);
        status_value.push_back(out_data[31:0]);
      end else begin
        if (out_sop) begin
          open_bytes   = {};
          open_packet  = 1'b1;
          open_trigger = out_trigger;
          open_tag     = out_tag;
          open_time    = dut.time_count;
        end
        for (int position = 0; position < int'(out_bytes) && position < 8; position++) begin
          open_bytes.push_back(out_data[8 * position +: 8]);
        end
        if (out_eop && open_packet) begin
          received_t packet;
          packet.data    = open_bytes;
          packet.error   = out_error;
          packet.trigger = open_trigger;
          packet.tag     = open_tag;
          packet.time_count = open_time;
          packet.cycle   = core_cycles;
          received.push_back(packet);
          open_packet = 1'b0;
        end
      end
    end
    if (core_rst_n && trig_valid === 1'b1) begin
      trigger_t fire;
      fire.slot  = trig_slot;
      fire.tag   = trig_tag;
      fire.cycle = core_cycles;
      triggers.push_back(fire);
    end
  end

  // LANE WORD MONITOR
  // SOT words as the partitions hand them to the top, for the measured spread of one burst's SOT tags.
  logic [23:0] sot_tag [4];
  longint      sot_cycle [4];
  logic [43:0] sot_time_count [4];         // timebase as the SOT word arrives
  int          sot_count [4] = '{default: 0};

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if ($test$plusargs("words") && dut.word_valid[lane] === 1'b1) begin
        $display("WORD %0d lane %0d %016h", core_cycles, lane, dut.word_data[lane]);
      end
      if (dut.word_valid[lane] === 1'b1 && dut.word_data[lane][25] === 1'b1 && dut.word_data[lane][31:26] != 6'd0) begin
        sot_tag[lane]   = dut.word_data[lane][23:0];
        sot_cycle[lane] = core_cycles;
        sot_time_count[lane] = dut.time_count;
        sot_count[lane]++;
      end
    end
  end

  // CONFIGURATION PORT
  task automatic cfg_send(input logic [31:0] words[$], input bit last = 1'b1);
    foreach (words[index]) begin
      cfg_valid = 1'b1;
      cfg_data  = words[index];
      cfg_last  = last && index == words.size() - 1;
      while (cfg_ready !== 1'b1) begin
        @(negedge core_clk);
      end
      @(negedge core_clk);
    end
    cfg_valid = 1'b0;
    cfg_last  = 1'b0;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] values[$]);
    logic [31:0] words[$];
    words = {{4'h1, 4'h0, 8'(values.size()), 8'h00, address}};
    foreach (values[index]) begin
      words.push_back(values[index]);
    end
    cfg_send(words);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] value);
    longint limit;
    status_address = {};
    status_value   = {};
    cfg_send({{4'h2, 4'h0, 8'd1, 8'h00, address}});
    limit = core_cycles + 4000;
    while (status_value.size() == 0 && core_cycles < limit) begin
      @(negedge core_clk);
    end
    if (status_value.size() == 0) begin
      $display("ERROR %s: no status beat for a read of %02h", case_name, address);
      checks_failed++;
      value = 'x;
      return;
    end
    if (status_address[0] != address) begin
      $display("ERROR %s: status beat of %02h for a read of %02h", case_name, status_address[0], address);
      checks_failed++;
    end
    value = status_value[0];
  endtask

  task automatic set_slots(input logic [7:0] enable, input logic [31:0] values[8], input logic [31:0] masks[8]);
    logic [31:0] words[$];
    for (int s = 0; s < 8; s++) begin
      words.push_back(values[s]);
      words.push_back(masks[s]);
    end
    write(SLOT_BASE, words);
    write(SLOT_ENABLE, {32'(enable)});
    slot_value  = values;
    slot_mask   = masks;
    slot_enable = enable;
  endtask

  function automatic logic [31:0] tracker_word(input real ui_ps, input int settle = 160);
    int ui;
    ui = int'(ui_ps / SAMPLE * 256.0 + 0.5);
    return {8'(settle), 4'd3, 4'd6, 4'd2, 12'(ui)};
  endfunction

  task automatic control(input int lanes, input bit dsi = 1'b0);
    write(CONTROL, {32'((lanes == 1 ? 0 : lanes == 2 ? 1 : 2) | (dsi ? 32'h10 : 32'h0))});
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // RESETS
  // Each reset lasts 16 cycles of the slowest clock of its domain, the specification's minimum.
  task automatic reset_all();
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    #(16 * 712.0);
    core_rst_n = 1'b1;
    lane_rst_n = 4'hF;
    @(negedge core_clk);
    // The first packet after a core reset is dropped up to its cfg_last.
    cfg_send({32'h2001_0000});
    wait_cycles(40);
  endtask

  // BURSTS
  int burst_number = 0;

  // Sends one burst. Byte k goes to lane k mod lanes, and lanes in the mask beyond that count send a burst
  // without data. Times are in ps, delays from now.
  task automatic send_burst(input bytes_t data, input int lanes, input real ui, input real delay [4],
                            input int flags [4] = '{default: 0}, input logic [3:0] mask = 4'hF,
                            input real prepare = 60000.0, input real zero = 120000.0, input real trail = 70000.0,
                            input real lpx = 60000.0, input int jitter = 0);
    for (int lane = 0; lane < 4; lane++) begin
      if (!mask[lane]) begin
        continue;
      end
      case (lane)
        0: u_lane0.push_burst(burst_number, ui, delay[lane], flags[lane], jitter, prepare, zero + 10.0 * ui, trail, lpx);
        1: u_lane1.push_burst(burst_number, ui, delay[lane], flags[lane], jitter, prepare, zero + 10.0 * ui, trail, lpx);
        2: u_lane2.push_burst(burst_number, ui, delay[lane], flags[lane], jitter, prepare, zero + 10.0 * ui, trail, lpx);
        default: u_lane3.push_burst(burst_number, ui, delay[lane], flags[lane], jitter, prepare, zero + 10.0 * ui, trail, lpx);
      endcase
      if (lane < lanes) begin
        for (int index = lane; index < data.size(); index += lanes) begin
          case (lane)
            0: u_lane0.push_byte(data[index]);
            1: u_lane1.push_byte(data[index]);
            2: u_lane2.push_byte(data[index]);
            default: u_lane3.push_byte(data[index]);
          endcase
        end
      end
      case (lane)
        0: u_lane0.close_item();
        1: u_lane1.close_item();
        2: u_lane2.close_item();
        default: u_lane3.close_item();
      endcase
    end
    burst_number++;
  endtask

  // Waits for the transmitters and then for the output to stay quiet.
  task automatic settle(input int quiet = 300);
    longint limit;
    longint idle_from;
    limit = core_cycles + 200000;
    while (!lanes_idle() && core_cycles < limit) begin
      @(negedge core_clk);
    end
    idle_from = core_cycles;
    while ((core_cycles - (last_output > idle_from ? last_output : idle_from) < quiet || out_valid === 1'b1) &&
           core_cycles < limit) begin
      @(negedge core_clk);
    end
    if (core_cycles >= limit) begin
      $display("ERROR %s: lanes or output did not settle", case_name);
      checks_failed++;
    end
  endtask

  function automatic void clear_records();
    received = {};
    triggers = {};
    sot_count = '{default: 0};
  endfunction

  function automatic string hex_of(input bytes_t data, input int count);
    string text;
    text = "";
    for (int index = 0; index < count && index < data.size(); index++) begin
      text = {text, $sformatf("%02h", data[index])};
    end
    return text;
  endfunction

  // Compares the packets and triggers of one burst with the expected list. The triggers must be exactly the
  // matching headers in order, with the tag of their packet, and every packet carries its own header's match.
  task automatic judge_burst(input string name, input expected_t expected[$], input bit marks = 1'b1);
    int  wrong;
    int  fired;
    int  matching;
    string detail;
    wrong = 0;
    detail = "";
    if (received.size() != expected.size()) begin
      wrong++;
      detail = $sformatf("%0d packets, expected %0d", received.size(), expected.size());
    end
    for (int index = 0; index < received.size() && index < expected.size(); index++) begin
      if (received[index].data != expected[index].data || received[index].error != expected[index].error) begin
        if (wrong == 0) begin
          detail = $sformatf("packet %0d: %0d bytes %s error %0b, expected %0d bytes %s error %0b", index,
                             received[index].data.size(), hex_of(received[index].data, 8), received[index].error,
                             expected[index].data.size(), hex_of(expected[index].data, 8), expected[index].error);
        end
        wrong++;
      end
    end
    check({name, "_packets"}, wrong == 0,
          wrong == 0 ? $sformatf("%0d packets as sent", expected.size()) : detail);
    if (!marks) begin
      return;
    end

    // Marks and triggers
    wrong = 0;
    fired = 0;
    matching = 0;
    detail = "";
    for (int index = 0; index < expected.size(); index++) begin
      logic [7:0] slots;
      slots = slots_of(expected[index].header);
      if (slots != 0) begin
        matching++;
        if (fired < triggers.size() && triggers[fired].slot == slots) begin
          if (index < received.size() && triggers[fired].tag !== received[index].tag && wrong == 0) begin
            detail = $sformatf("trigger of packet %0d: tag %0d, out_tag %0d", index, triggers[fired].tag,
                               received[index].tag);
            wrong++;
          end
          fired++;
        end else if (wrong == 0) begin
          detail = $sformatf("packet %0d (header %08h) should raise slots %02h, trigger %0d of %0d", index,
                             expected[index].header, slots, fired, triggers.size());
          wrong++;
        end
      end
      if (index < received.size() && received[index].trigger != (slots != 0)) begin
        if (wrong == 0) begin
          detail = $sformatf("packet %0d (header %08h) out_trigger %0b, slots %02h", index, expected[index].header,
                             received[index].trigger, slots);
        end
        wrong++;
      end
    end
    if (fired != triggers.size() && wrong == 0) begin
      detail = $sformatf("%0d triggers, %0d expected", triggers.size(), matching);
      wrong++;
    end
    check({name, "_marks"}, wrong == 0,
          wrong == 0 ? $sformatf("%0d triggers and every packet's out_trigger as its header matches", matching) :
                       detail);
  endtask

  task automatic expect_counter(input string name, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read(address, value);
    check(name, value === expected, $sformatf("register %02h reads %08h, expected %08h", address, value, expected));
  endtask

  // Skew of lane k as a fraction of the whole skew
  function automatic real spread_delay(input int lane, input real skew);
    return lane == 0 ? 0.0 : lane == 1 ? skew / 3.0 : lane == 2 ? 2.0 * skew / 3.0 : skew;
  endfunction

  function automatic int measured_spread();
    int lowest;
    int highest;
    lowest  = 0;
    highest = 0;
    for (int lane = 1; lane < 4; lane++) begin
      int distance;
      distance = int'($signed(sot_tag[lane] - sot_tag[0]));
      lowest  = distance < lowest ? distance : lowest;
      highest = distance > highest ? distance : highest;
    end
    return highest - lowest;
  endfunction

  // STANDARD SET-UP
  logic [31:0] frame_values [8] = '{32'h2A, 32'h12, 32'h02, 32'h1E, 32'h2B, 32'h01, 32'h08, 32'h03};
  logic [31:0] type_masks   [8] = '{default: 32'h3F};

  task automatic setup(input real ui, input int lanes = 4);
    reset_all();
    control(lanes);
    write(TRACKER, {tracker_word(ui)});
    set_slots(8'h39, frame_values, type_masks);
    wait_cycles(60);
  endtask

  function automatic bytes_t frame_data(input int lines, input int length);
    bytes_t data;
    data = csi_short();
    repeat (lines) begin
      data = {data, csi_long(length), csi_short()};
    end
    return data;
  endfunction

  // CASES
  // F4: DESKEW WINDOW OF 224 SAMPLES
  // Every lane runs on one clock, so the SOT tags differ by the lanes' start offsets, to within a sample of the
  // winner's choice. The spread of each burst is measured at the partition outputs and judged against 224
  // samples. A burst within the window is kept on both paths, and one outside it is dropped by both and counted.
  task automatic f4_sweep(input string name, input real ui, input logic [11:0] window, input int skews[$]);
    int inside_edge;
    int outside_edge;
    int errors_before;
    logic [31:0] value;
    setup(ui);
    write(DESKEW, {{8'd0, 8'd32, 4'd0, window}});
    read(DESKEW_ERRORS, value);
    errors_before = int'(value);
    inside_edge  = 0;
    outside_edge = 0;
    foreach (skews[index]) begin
      expected_t expected[$];
      bytes_t    data;
      real       delay [4];
      int        spread;
      bit        kept;
      string     label;
      data = frame_data(2, 24);
      split_packets(data, 1'b0, expected);
      for (int lane = 0; lane < 4; lane++) begin
        delay[lane] = 0.5 * SAMPLE + spread_delay(lane, skews[index] * SAMPLE);
      end
      clear_records();
      send_burst(data, 4, ui, delay);
      settle();
      spread = measured_spread();
      kept = spread <= 224;
      label  = $sformatf("%s_skew%0d", name, skews[index]);
      note($sformatf("skew %0d samples: SOT tags spread %0d samples, %0s", skews[index], spread,
                     kept ? "inside" : "outside"));
      if (sot_count[0] != 1 || sot_count[1] != 1 || sot_count[2] != 1 || sot_count[3] != 1) begin
        check({label, "_sot"}, 1'b0, "every lane must give one SOT word");
        continue;
      end
      read(DESKEW_ERRORS, value);
      if (kept) begin
        judge_burst(label, expected);
        check({label, "_count"}, int'(value) == errors_before, $sformatf("DESKEW_ERRORS %0d, expected %0d",
              value, errors_before));
        if (spread >= 221) begin
          inside_edge++;
        end
      end else begin
        check({label, "_dropped"}, received.size() == 0 && triggers.size() == 0,
              $sformatf("%0d packets and %0d triggers of a burst outside the window, expected none",
                        received.size(), triggers.size()));
        check({label, "_count"}, int'(value) == errors_before + 1, $sformatf("DESKEW_ERRORS %0d, expected %0d",
              value, errors_before + 1));
        if (spread <= 228) begin
          outside_edge++;
        end
      end
      errors_before = int'(value);
    end
    check({name, "_edges"}, inside_edge > 0 && outside_edge > 0,
          $sformatf("%0d bursts kept at a spread of 221 to 224 samples, %0d dropped at 225 to 228", inside_edge,
                    outside_edge));
  endtask

  task automatic case_f4_window();
    int skews[$] = '{208, 216, 220, 222, 223, 224, 225, 226, 227, 228, 232, 240};
    bytes_t short_reference = '{8'h01, 8'h34, 8'h12, 8'h06};
    bytes_t long_reference = '{8'h2A, 8'h03, 8'h00, 8'h16, 8'h01, 8'h02, 8'h03, 8'hC4, 8'h62};
    bytes_t payload = '{8'h01, 8'h02, 8'h03};
    check("packet_forms", short_packet(8'h01, 16'h1234) == short_reference &&
          long_packet(8'h2A, payload, 1'b0) == long_reference, "ECC and CRC of two reference packets");
    // Bad run: the stream path's window clamp held at 240 samples
    if ($test$plusargs("force_window")) begin
      force dut.u_stream.window = 12'd240;
    end

    // A window written above 224 acts as 224, and at 5.6 Gb/s the trigger path's register deskew is tightest.
    f4_sweep("rate5g6_window4095", 178.571, 12'hFFF, skews);
    f4_sweep("rate4g5_window224", 222.222, 12'd224, skews);
  endtask

  // F5: CORE RESET DURING A SETTINGS LOAD
  // TRACKER is written and the core reset follows an eighth of a cycle later at every trial, so that the lanes'
  // loads meet the reset in every phase. A skewed crossing would let a lane load a mix of the old and the reset value in the
  // lane cycles between the top's hold register taking the reset value and the lane seeing the reset. The
  // bench makes that mix on the partition pins for exactly those cycles. After the send that follows the reset,
  // every lane must hold the reset value of TRACKER.
  localparam logic [31:0] F5_FIRST  = {8'h70, 4'd5, 4'd9, 4'd4, 12'hA80};
  localparam logic [31:0] F5_SECOND = {8'h40, 4'd2, 4'd3, 4'd7, 12'h600};
  localparam logic [31:0] TEAR_MASK = 32'h0F0F_0F0F;

  bit          tear_on [4] = '{default: 1'b0};
  int          torn_loads = 0;
  int          window_loads = 0;
  logic [31:0] tear_from [4];

  function automatic logic [31:0] lane_settings(input int lane);
    case (lane)
      0: return {dut.u_lane0.u_settings.settle_cycles, dut.u_lane0.u_settings.lock_threshold,
                 dut.u_lane0.u_settings.integral_shift, dut.u_lane0.u_settings.proportional_shift,
                 dut.u_lane0.u_settings.ui};
      1: return {dut.u_lane1.u_settings.settle_cycles, dut.u_lane1.u_settings.lock_threshold,
                 dut.u_lane1.u_settings.integral_shift, dut.u_lane1.u_settings.proportional_shift,
                 dut.u_lane1.u_settings.ui};
      2: return {dut.u_lane2.u_settings.settle_cycles, dut.u_lane2.u_settings.lock_threshold,
                 dut.u_lane2.u_settings.integral_shift, dut.u_lane2.u_settings.proportional_shift,
                 dut.u_lane2.u_settings.ui};
      default: return {dut.u_lane3.u_settings.settle_cycles, dut.u_lane3.u_settings.lock_threshold,
                       dut.u_lane3.u_settings.integral_shift, dut.u_lane3.u_settings.proportional_shift,
                       dut.u_lane3.u_settings.ui};
    endcase
  endfunction

  function automatic bit lane_sees_core(input int lane);
    case (lane)
      0: return dut.u_lane0.core_running_seen;
      1: return dut.u_lane1.core_running_seen;
      2: return dut.u_lane2.core_running_seen;
      default: return dut.u_lane3.core_running_seen;
    endcase
  endfunction

  logic [31:0] tear_value [4];

  task automatic tear(input int lane, input logic [31:0] value);
    tear_value[lane] = value;
    case (lane)
      0: force dut.u_lane0.set_data = tear_value[0];
      1: force dut.u_lane1.set_data = tear_value[1];
      2: force dut.u_lane2.set_data = tear_value[2];
      default: force dut.u_lane3.set_data = tear_value[3];
    endcase
  endtask

  task automatic mend(input int lane);
    case (lane)
      0: release dut.u_lane0.set_data;
      1: release dut.u_lane1.set_data;
      2: release dut.u_lane2.set_data;
      default: release dut.u_lane3.set_data;
    endcase
  endtask

  // When the hold register of lane k takes the reset value in a core reset, the pins show the mix until that
  // lane sees the reset.
  for (genvar lane = 0; lane < 4; lane++) begin : g_tear
    logic [31:0] hold_before;

    always @(posedge core_clk) begin
      hold_before <= dut.u_config.hold[lane];
    end

    always @(negedge core_clk) begin
      if (case_name == "f5_core_reset" && !tear_on[lane] && dut.u_config.rst_n === 1'b0 &&
          hold_before !== dut.u_config.hold[lane] && dut.u_config.hold[lane] === TRACKER_RESET &&
          lane_sees_core(lane)) begin
        tear_on[lane]   = 1'b1;
        tear_from[lane] = hold_before;
        tear(lane, (hold_before & TEAR_MASK) | (TRACKER_RESET & ~TEAR_MASK));
      end
    end
  end

  always @(posedge lane_clk0) f5_watch(0, dut.u_lane0.u_settings.load);
  always @(posedge lane_clk1) f5_watch(1, dut.u_lane1.u_settings.load);
  always @(posedge lane_clk2) f5_watch(2, dut.u_lane2.u_settings.load);
  always @(posedge lane_clk3) f5_watch(3, dut.u_lane3.u_settings.load);

  // Loads while the pins show the mix, which ends when the lane sees the core reset
  task automatic f5_watch(input int lane, input logic load);
    if (!tear_on[lane]) begin
      return;
    end
    if (load === 1'b1) begin
      window_loads++;
      if (tear_from[lane] !== TRACKER_RESET) begin
        torn_loads++;
      end
    end
    if (!lane_sees_core(lane)) begin
      tear_on[lane] = 1'b0;
      mend(lane);
    end
  endtask

  function automatic logic [31:0] clamped(input logic [31:0] value);
    if (value[11:0] < 12'h400) begin
      value[11:0] = 12'h400;
    end else if (value[11:0] > 12'hF00) begin
      value[11:0] = 12'hF00;
    end
    return value;
  endfunction

  task automatic case_f5_core_reset();
    int wrong_lanes;
    int wrong_register;
    int trials;
    logic [31:0] value;
    string detail;
    setup(222.222);
    wrong_lanes    = 0;
    wrong_register = 0;
    trials         = 32;
    detail         = "";
    for (int trial = 0; trial < trials; trial++) begin
      write(TRACKER, {F5_FIRST});
      wait_cycles(40);
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_settings(lane) !== clamped(F5_FIRST)) begin
          wrong_lanes++;
          detail = $sformatf("trial %0d: lane %0d holds %08h before the reset, expected %08h", trial, lane,
                             lane_settings(lane), clamped(F5_FIRST));
        end
      end

      // The write's two words move at the next two rising edges. The reset port falls from the first of them on,
      // an eighth of a cycle later at every trial.
      fork
        write(TRACKER, {F5_SECOND});
        begin
          #(CORE_PERIOD / 2.0 + trial * CORE_PERIOD / 8.0 + 1.0);
          core_rst_n = 1'b0;
        end
      join
      wait (core_rst_n === 1'b0);
      #(16 * 712.0);
      core_rst_n = 1'b1;
      // Bad run: no settings send after the reset
      if ($test$plusargs("no_send")) begin
        force dut.u_config.pending = 4'h0;
      end
      @(negedge core_clk);
      cfg_send({32'h2001_0000});
      slot_enable = '0;
      wait_cycles(60);
      release dut.u_config.pending;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_settings(lane) !== clamped(TRACKER_RESET)) begin
          wrong_lanes++;
          detail = $sformatf("trial %0d: lane %0d holds %08h after the send that follows the reset, expected %08h",
                             trial, lane, lane_settings(lane), clamped(TRACKER_RESET));
        end
      end
      read(TRACKER, value);
      if (value !== TRACKER_RESET) begin
        wrong_register++;
      end
    end
    check("reset_value_sent", wrong_lanes == 0,
          wrong_lanes == 0 ? $sformatf("%0d trials: every lane holds the reset value of TRACKER after the send that follows the reset", trials) : detail);
    check("register_reset", wrong_register == 0, $sformatf("TRACKER read back %0d times other than %08h",
          wrong_register, TRACKER_RESET));
    check("tear_reached", torn_loads > 0,
          $sformatf("%0d lane loads fell between the hold register's reset and the lane seeing the core reset, %0d of them of a torn value",
                    window_loads, torn_loads));

    // The reset value runs a burst at 4.5 Gb/s.
    begin
      expected_t expected[$];
      bytes_t    data;
      real       delay [4] = '{0.0, 300.0, 600.0, 150.0};
      data = frame_data(2, 40);
      split_packets(data, 1'b0, expected);
      clear_records();
      send_burst(data, 4, 222.222, delay);
      settle();
      judge_burst("burst_after", expected);
    end
  endtask


  // COUNTER SATURATION
  // PACKETS, TRIGGERS, ECC_CORRECTED and CRC_ERRORS count 70,000 real events, long packets without payload,
  // each with a corrected header and a bad checksum and matching slot 0. The other counters need a burst for
  // each event, so they start from a value deposited near the top and count real events from there.
  localparam int FIRST_PACKETS = 40000;
  localparam int SECOND_PACKETS = 30000;

  logic [15:0] deposit_value;
  int          events [11] = '{default: 0};

  // Events as the register file sees them, to show that a saturated counter met one.
  always @(posedge core_clk) begin
    for (int index = 0; index < 11; index++) begin
      if (dut.u_config.rst_n === 1'b1 && dut.u_config.event_pulse[index] === 1'b1) begin
        events[index]++;
      end
    end
  end

  task automatic expect_saturated(input string name, input int index, input logic [7:0] address, input int earlier);
    logic [31:0] value;
    read(address, value);
    check(name, value === 32'hFFFF && events[index] > earlier,
          $sformatf("register %02h reads %08h after %0d events, expected 0000ffff after at least one",
                    address, value, events[index] - earlier));
  endtask

  task automatic deposit(input int index, input logic [15:0] value);
    @(negedge core_clk);
    deposit_value = value;
    case (index)
      0: force dut.u_config.counter[0] = deposit_value;
      1: force dut.u_config.counter[1] = deposit_value;
      3: force dut.u_config.counter[3] = deposit_value;
      7: force dut.u_config.counter[7] = deposit_value;
      8: force dut.u_config.counter[8] = deposit_value;
      9: force dut.u_config.counter[9] = deposit_value;
      default: force dut.u_config.counter[10] = deposit_value;
    endcase
    @(negedge core_clk);
    case (index)
      0: release dut.u_config.counter[0];
      1: release dut.u_config.counter[1];
      3: release dut.u_config.counter[3];
      7: release dut.u_config.counter[7];
      8: release dut.u_config.counter[8];
      9: release dut.u_config.counter[9];
      default: release dut.u_config.counter[10];
    endcase
  endtask

  function automatic bytes_t counted_packet();
    bytes_t empty;
    return flip_bits(long_packet(8'h2A, empty, 1'b1), 12, -1);
  endfunction

  // One burst of counted packets. Returns how many left with their header corrected, with out_error and
  // out_trigger, and how many triggers came.
  task automatic counted_burst(input int count, output int intact, output int fired);
    bytes_t data;
    bytes_t packet;
    bytes_t corrected;
    bytes_t empty;
    real    delay [4] = '{0.0, 200.0, 400.0, 100.0};
    packet = counted_packet();
    corrected = long_packet(8'h2A, empty, 1'b1);
    data = {};
    repeat (count) begin
      data = {data, packet};
    end
    clear_records();
    send_burst(data, 4, 178.571, delay);
    settle();
    intact = 0;
    foreach (received[index]) begin
      if (received[index].data == corrected && received[index].error && received[index].trigger) begin
        intact++;
      end
    end
    fired = 0;
    foreach (triggers[index]) begin
      if (triggers[index].slot == 8'h01) begin
        fired++;
      end
    end
  endtask

  task automatic counter_set(input string name, input logic [31:0] expected [4]);
    logic [7:0] addresses [4] = '{PACKETS, TRIGGERS, ECC_CORRECTED, CRC_ERRORS};
    for (int index = 0; index < 4; index++) begin
      expect_counter($sformatf("%s_%02h", name, addresses[index]), addresses[index], expected[index]);
    end
  endtask

  task automatic case_counters();
    int intact;
    int fired;
    logic [31:0] values [8];
    logic [31:0] masks [8];
    setup(178.571);
    values = '{default: '0};
    masks  = '{default: '0};
    values[0] = 32'h2A;
    masks[0]  = 32'h3F;
    set_slots(8'h01, values, masks);

    // Real events through the whole range
    counted_burst(FIRST_PACKETS, intact, fired);
    check("first_burst", intact == FIRST_PACKETS && fired == FIRST_PACKETS,
          $sformatf("%0d of %0d packets out with out_error and out_trigger, %0d triggers", intact, FIRST_PACKETS,
                    fired));
    counter_set("after_first", '{FIRST_PACKETS, FIRST_PACKETS, FIRST_PACKETS, FIRST_PACKETS});
    counted_burst(SECOND_PACKETS, intact, fired);
    check("second_burst", intact == SECOND_PACKETS && fired == SECOND_PACKETS,
          $sformatf("%0d of %0d packets out with out_error and out_trigger, %0d triggers", intact, SECOND_PACKETS,
                    fired));
    counter_set("saturated", '{32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF});

    // Deskew errors and missed syncs from deposited values, one lane missing the sync of each burst
    deposit(1, 16'hFFFC);
    for (int lane = 0; lane < 4; lane++) begin
      deposit(7 + lane, 16'hFFFE);
    end
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bytes_t data;
        real    delay [4] = '{default: 0.0};
        int     flags [4] = '{default: 0};
        int     errors;
        int     earlier [11];
        flags[lane] = BAD_SYNC;
        do begin
          data = frame_data(1, 16);
        end while (holds_sync(data, lane, 4));
        earlier = events;
        clear_records();
        send_burst(data, 4, 178.571, delay, flags);
        settle();
        errors = 16'hFFFC + 4 * round + lane + 1;
        if (errors < 16'hFFFF) begin
          expect_counter($sformatf("deskew_round%0d_lane%0d", round, lane), DESKEW_ERRORS, 32'(errors));
        end else begin
          expect_saturated($sformatf("deskew_round%0d_lane%0d", round, lane), 1, DESKEW_ERRORS, earlier[1]);
        end
        expect_saturated($sformatf("no_sync_round%0d_lane%0d", round, lane), 7 + lane, NO_SYNC + 8'(lane),
                         earlier[7 + lane]);
      end
    end

    // Uncorrectable headers
    deposit(3, 16'hFFFE);
    for (int round = 0; round < 2; round++) begin
      bytes_t data;
      real    delay [4] = '{default: 0.0};
      int     earlier;
      data = {frame_data(1, 16), flip_bits(csi_short(), 1, 2), csi_long(20)};
      earlier = events[3];
      clear_records();
      send_burst(data, 4, 178.571, delay);
      settle();
      expect_saturated($sformatf("ecc_errors_round%0d", round), 3, ECC_ERRORS, earlier);
    end

    // Overflows, with the output held while a burst longer than the store arrives
    deposit(0, 16'hFFFE);
    for (int round = 0; round < 2; round++) begin
      bytes_t data;
      real    delay [4] = '{default: 0.0};
      int     earlier;
      data = csi_short();
      while (data.size() < 4 * 1200) begin
        data = {data, csi_long(500)};
      end
      earlier = events[0];
      clear_records();
      ready_share = 0;
      send_burst(data, 4, 178.571, delay);
      while (!lanes_idle()) begin
        @(negedge core_clk);
      end
      ready_share = 256;
      settle();
      expect_saturated($sformatf("overflows_round%0d", round), 0, OVERFLOWS, earlier);
    end

    // A clear empties every counter.
    write(CONTROL, {32'h0000_0102});
    begin
      logic [7:0] addresses [11] = '{OVERFLOWS, DESKEW_ERRORS, ECC_CORRECTED, ECC_ERRORS, CRC_ERRORS, PACKETS,
                                    TRIGGERS, NO_SYNC, NO_SYNC + 8'd1, NO_SYNC + 8'd2, NO_SYNC + 8'd3};
      foreach (addresses[index]) begin
        expect_counter($sformatf("cleared_%02h", addresses[index]), addresses[index], 32'h0);
      end
    end
  endtask

  // CONTROL WRITES AT THE START OF A BURST
  // The stream path keeps a burst's lane count and protocol from lane 0's time word, written as lane 0's SOT
  // word enters the store, and the trigger path must run the burst on the same ones. A write that lands between
  // the time word and the trigger path's alignment is the case that tells them apart.
  bit          time_word_seen;
  logic [2:0]  time_word_setting;          // lanes code and protocol of lane 0's time word
  logic [3:0]  sot_taken;                  // lanes whose SOT word the store took
  bit          trigger_started;
  logic        trigger_protocol;
  logic [3:0]  trigger_lanes;
  logic        control_protocol;           // CONTROL protocol bit as the trigger path aligns

  always @(posedge core_clk) begin
    if (dut.u_stream.u_fifo0.time_write === 1'b1 && !time_word_seen) begin
      time_word_seen    = 1'b1;
      time_word_setting = dut.u_stream.u_fifo0.time_word[23:21];
    end
    sot_taken |= {dut.u_stream.u_fifo3.sot_stored === 1'b1, dut.u_stream.u_fifo2.sot_stored === 1'b1,
                  dut.u_stream.u_fifo1.sot_stored === 1'b1, dut.u_stream.u_fifo0.sot_stored === 1'b1};
    if (dut.u_trigger.u_align.running === 1'b1 && !trigger_started) begin
      trigger_started  = 1'b1;
      trigger_protocol = dut.u_trigger.u_align.burst_protocol;
      trigger_lanes    = dut.u_trigger.u_align.burst_lanes;
      control_protocol = dut.cfg_protocol;
    end
  end

  function automatic void clear_settings_record();
    time_word_seen  = 1'b0;
    sot_taken       = '0;
    trigger_started = 1'b0;
  endfunction

  // Sends a burst and writes CONTROL a given number of cycles after lane 0's time word.
  task automatic burst_with_write(input bytes_t data, input int lanes, input real delay [4], input int offset,
                                  input logic [31:0] control_value);
    clear_records();
    clear_settings_record();
    send_burst(data, lanes, 222.222, delay);
    wait (time_word_seen);
    @(negedge core_clk);
    wait_cycles(offset);
    write(CONTROL, {control_value});
  endtask

  // 0x09 is a short packet in CSI-2 and a long one in DSI, so the headers after it differ between the two rules.
  function automatic bytes_t protocol_data();
    bytes_t data;
    data = short_packet(8'h01, 16'h0101);
    data = {data, short_packet(8'h09, 16'h0006), csi_long(12), short_packet(8'h02, 16'h0202)};
    data = {data, short_packet(8'h09, 16'h0010), csi_long(20), short_packet(8'h09, 16'h0004)};
    data = {data, csi_long(8), short_packet(8'h03, 16'h0303)};
    return data;
  endfunction

  task automatic case_control_protocol();
    logic [31:0] values [8] = '{32'h09, 32'h2A, 32'h2B, 32'h1E, 32'h01, 32'h02, 32'h03, 32'h0};
    int straddled;
    real delay [4] = '{0.0, 50.0 * SAMPLE, 100.0 * SAMPLE, 150.0 * SAMPLE};
    reset_all();
    control(4);
    write(TRACKER, {tracker_word(222.222)});
    set_slots(8'h7F, values, type_masks);
    wait_cycles(60);
    straddled = 0;
    for (int offset = 0; offset < 14; offset++) begin
      expected_t expected[$];
      bytes_t    data;
      string     label;
      data = protocol_data();
      split_packets(data, 1'b0, expected);
      burst_with_write(data, 4, delay, offset, 32'h0000_0012);
      settle();
      label = $sformatf("offset%0d", offset);
      note($sformatf("write %0d cycles after lane 0's time word: store %s, trigger path %s, CONTROL at alignment %s",
                     offset, time_word_setting[0] ? "DSI" : "CSI-2", trigger_protocol ? "DSI" : "CSI-2",
                     control_protocol ? "DSI" : "CSI-2"));
      if (time_word_setting[0] == 1'b0 && control_protocol == 1'b1) begin
        straddled++;
      end
      // The burst started under CSI-2, so both paths must treat it so.
      judge_burst(label, expected);
      control(4);
    end
    check("straddle_reached", straddled > 0,
          $sformatf("%0d bursts stored under CSI-2 with CONTROL at DSI when the trigger path aligned", straddled));

    // The next burst starts clean.
    begin
      expected_t expected[$];
      bytes_t    data;
      data = protocol_data();
      split_packets(data, 1'b0, expected);
      clear_records();
      send_burst(data, 4, 222.222, delay);
      settle();
      judge_burst("next_burst", expected);
    end
  endtask

  // Four lanes to two between the SOT words. Where lanes 2 and 3 store no SOT word the burst fails the deskew
  // check and is lost, and where every lane stored one both paths must treat it as four lanes. Triggers may
  // come only from headers that the link sent.
  task automatic case_control_lanes();
    int straddled;
    int false_triggers;
    int lost_wrong;
    logic [31:0] value;
    int errors_before;
    real delay [4] = '{0.0, 50.0 * SAMPLE, 100.0 * SAMPLE, 150.0 * SAMPLE};
    string detail;
    setup(222.222);
    straddled = 0;
    false_triggers = 0;
    lost_wrong = 0;
    detail = "";
    for (int offset = 0; offset < 14; offset++) begin
      expected_t expected[$];
      bytes_t    data;
      int        next;
      data = frame_data(3, 16);
      split_packets(data, 1'b0, expected);
      read(DESKEW_ERRORS, value);
      errors_before = int'(value);
      burst_with_write(data, 4, delay, offset, 32'h0000_0001);
      settle();
      read(DESKEW_ERRORS, value);
      note($sformatf("write %0d cycles after lane 0's time word: store's SOT words %04b, time word lanes code %0d, trigger path lanes %04b, %0d packets, %0d triggers",
                     offset, sot_taken, time_word_setting[2:1], trigger_lanes, received.size(), triggers.size()));
      if (time_word_setting[2:1] == 2'd2 && sot_taken != 4'hF) begin
        straddled++;
        if (received.size() != 0 || int'(value) != errors_before + 1) begin
          lost_wrong++;
          detail = $sformatf("offset %0d: %0d packets out, DESKEW_ERRORS %0d to %0d", offset, received.size(),
                             errors_before, value);
        end
      end else begin
        // A burst that every lane stored started on four lanes, and both paths must treat it so.
        judge_burst($sformatf("offset%0d", offset), expected);
      end

      // Every trigger names, in order, a matching header of the burst.
      next = 0;
      foreach (triggers[index]) begin
        while (next < expected.size() && slots_of(expected[next].header) != triggers[index].slot) begin
          next++;
        end
        if (next == expected.size()) begin
          false_triggers++;
        end else begin
          next++;
        end
      end
      control(4);
    end
    check("straddle_reached", straddled > 0, $sformatf("%0d bursts stored with SOT words of fewer lanes than their time word names", straddled));
    check("straddled_lost", lost_wrong == 0,
          lost_wrong == 0 ? "every straddled burst is lost and counted once in DESKEW_ERRORS" : detail);
    check("no_false_trigger", false_triggers == 0,
          $sformatf("%0d triggers that no header of their burst explains", false_triggers));

    // The next burst starts clean.
    begin
      expected_t expected[$];
      bytes_t    data;
      data = frame_data(2, 24);
      split_packets(data, 1'b0, expected);
      clear_records();
      send_burst(data, 4, 222.222, delay);
      settle();
      judge_burst("next_burst", expected);
    end
  endtask

  // CONTROL and DESKEW written in the middle of a released burst. The burst runs on, CONTROL applies to the
  // bursts that start after it and DESKEW from the next deskew check.
  task automatic case_control_mid_burst();
    real delay [4] = '{0.0, 40.0 * SAMPLE, 80.0 * SAMPLE, 20.0 * SAMPLE};
    logic [31:0] value;
    setup(222.222);
    begin
      expected_t expected[$];
      bytes_t    data;
      data = frame_data(3, 120);
      split_packets(data, 1'b0, expected);
      clear_records();
      send_burst(data, 4, 222.222, delay);
      wait (dut.u_trigger.u_align.running === 1'b1);
      wait_cycles(60);
      write(CONTROL, {32'h0000_0010});
      write(DESKEW, {32'h0020_0000});
      settle();
      judge_burst("written_burst", expected);
    end

    // One lane, DSI
    begin
      expected_t expected[$];
      bytes_t    data;
      real       alone [4] = '{default: 0.0};
      data = {short_packet(8'h05, 16'h1234), long_packet(8'h39, random_bytes(10), 1'b0),
              short_packet(8'h15, 16'h0055)};
      split_packets(data, 1'b1, expected);
      clear_records();
      send_burst(data, 1, 222.222, alone, '{default: 0}, 4'h1);
      settle();
      judge_burst("one_lane_dsi", expected, 1'b0);
    end

    // A window of 0 from the next check drops and counts a skewed four-lane burst.
    write(CONTROL, {32'h0000_0002});
    begin
      bytes_t data;
      data = frame_data(1, 16);
      read(DESKEW_ERRORS, value);
      clear_records();
      send_burst(data, 4, 222.222, delay);
      settle();
      expect_counter("window_zero_count", DESKEW_ERRORS, value + 1);
      check("window_zero_dropped", received.size() == 0, $sformatf("%0d packets of a burst outside a window of 0",
            received.size()));
    end
  endtask

  // A LANE THAT STOPS INSIDE A BURST
  // Lane 2's clock stops in the middle of a burst, so its words stop without an EOT word while the other
  // lanes finish. The stream must hold at that lane, take the burst up to where the lane stopped once the lane
  // runs again and ends it, and start the next burst clean.
  task automatic stop_lane_clock(input int lane, input real duration);
    real stretch;
    stretch = (2.0 * duration / 711.0 - 1.0) * 1.0e6;
    case (lane)
      0: begin @(posedge lane_clk0); #1; u_lane0.set_clock(stretch, 0.0); @(negedge lane_clk0); #1; u_lane0.set_clock(0.0, 0.0); end
      1: begin @(posedge lane_clk1); #1; u_lane1.set_clock(stretch, 0.0); @(negedge lane_clk1); #1; u_lane1.set_clock(0.0, 0.0); end
      2: begin @(posedge lane_clk2); #1; u_lane2.set_clock(stretch, 0.0); @(negedge lane_clk2); #1; u_lane2.set_clock(0.0, 0.0); end
      default: begin @(posedge lane_clk3); #1; u_lane3.set_clock(stretch, 0.0); @(negedge lane_clk3); #1; u_lane3.set_clock(0.0, 0.0); end
    endcase
  endtask

  task automatic case_lane_stop();
    real delay [4] = '{0.0, 40.0 * SAMPLE, 80.0 * SAMPLE, 20.0 * SAMPLE};
    expected_t expected[$];
    bytes_t    data;
    longint    stopped;
    longint    restarted;
    int        late;
    int        intact;
    int        cut;
    int        extra;
    logic [31:0] value;
    setup(222.222);
    data = frame_data(3, 200);
    split_packets(data, 1'b0, expected);
    clear_records();
    send_burst(data, 4, 222.222, delay);
    wait (sot_count[2] == 1);
    wait_cycles(150);
    stopped = core_cycles;
    stop_lane_clock(2, 3000000.0);
    @(posedge lane_clk2);
    restarted = core_cycles;
    note($sformatf("lane 2 stopped from core cycle %0d to %0d, %0d packets out by then", stopped, restarted,
                   received.size()));
    late = 0;
    foreach (received[index]) begin
      if (received[index].cycle > stopped + 300) begin
        late++;
      end
    end
    check("stream_holds", late == 0, $sformatf("%0d packets left more than 300 cycles after the lane stopped and before it ran again", late));
    settle();

    // Whole packets first, then at most one cut packet with out_error, then nothing of the burst.
    intact = 0;
    while (intact < received.size() && intact < expected.size() && received[intact].data == expected[intact].data &&
           !received[intact].error) begin
      intact++;
    end
    // The cut packet begins as sent. Lane 2's last word before the stop may hold samples from after it.
    cut = 0;
    if (intact < received.size() && received[intact].error && intact < expected.size() &&
        received[intact].data.size() >= 4 && received[intact].data.size() < expected[intact].data.size() &&
        header_of(received[intact].data) == expected[intact].header) begin
      cut = 1;
    end
    extra = received.size() - intact - cut;
    note($sformatf("burst with the stop: %0d whole packets of %0d, %0d cut, %0d others", intact, expected.size(), cut,
                   extra));
    check("stopped_burst", intact > 0 && cut == 1 && extra == 0,
          $sformatf("%0d whole packets, %0d cut packet, %0d packets that are neither", intact, cut, extra));
    read(OVERFLOWS, value);
    check("no_overflow", value == 0, $sformatf("OVERFLOWS %0d", value));

    // The next burst starts clean.
    begin
      expected_t next[$];
      data = frame_data(2, 40);
      split_packets(data, 1'b0, next);
      clear_records();
      send_burst(data, 4, 222.222, delay);
      settle();
      judge_burst("next_burst", next);
    end

    // Lane 2 stops again, and a burst longer than the store follows on every lane while it is stopped. Lane 2
    // misses it, the other lanes' stores overflow, and that burst is lost. The burst after it starts clean.
    begin
      expected_t next[$];
      bytes_t    long_data;
      int        overflows_before;
      int        cut_packets;
      read(OVERFLOWS, value);
      overflows_before = int'(value);
      data = frame_data(3, 200);
      expected = {};
      split_packets(data, 1'b0, expected);
      clear_records();
      send_burst(data, 4, 222.222, delay);
      wait (sot_count[2] == 1);
      wait_cycles(150);
      fork
        stop_lane_clock(2, 6000000.0);
        begin
          wait_cycles(200);
          long_data = csi_short();
          while (long_data.size() < 4 * 1400) begin
            long_data = {long_data, csi_long(500)};
          end
          send_burst(long_data, 4, 222.222, delay);
        end
      join
      settle();
      read(OVERFLOWS, value);
      cut_packets = 0;
      foreach (received[index]) begin
        cut_packets += received[index].error;
      end
      note($sformatf("second stop: %0d packets out, %0d with out_error, OVERFLOWS %0d to %0d", received.size(),
                     cut_packets, overflows_before, value));
      check("overflow_meanwhile", int'(value) > overflows_before,
            $sformatf("OVERFLOWS %0d to %0d while lane 2 was stopped", overflows_before, value));
      intact = 0;
      while (intact < received.size() && intact < expected.size() &&
             received[intact].data == expected[intact].data && !received[intact].error) begin
        intact++;
      end
      extra = received.size() - intact - (intact < received.size() && received[intact].error ? 1 : 0);
      check("overflowed_burst_lost", intact > 0 && extra == 0,
            $sformatf("%0d whole packets of the stopped burst, %0d packets that belong to neither burst", intact,
                      extra));
      data = frame_data(2, 40);
      split_packets(data, 1'b0, next);
      clear_records();
      send_burst(data, 4, 222.222, delay);
      settle();
      judge_burst("after_overflow", next);
    end
  endtask

  // TWO SOT WORDS IN ONE TRIGGER-PATH LANE QUEUE
  // Lane 0 alone sends a short burst, and the next burst on every lane follows. At the specification's
  // shortest link timing (trailer 60 ns, LP-11 100 ns, LPX 50 ns, HS-PREPARE and HS-ZERO 145 ns) the next SOT
  // word comes after the longest trigger-path wait, so the queue never holds two. With a 6 ns trailer and
  // 40 ns from LP-11 to the sync, outside the specification, it does, and the next burst must still be
  // treated right on both paths.
  int sot_in_queue_worst = 0;

  always @(posedge core_clk) begin
    int starts;
    starts = 0;
    for (int entry = 0; entry < 16; entry++) begin
      logic [3:0] slot;
      slot = 4'(entry) + dut.u_trigger.u_lane_bytes0.read_pointer;
      if (entry < 16 - int'(dut.u_trigger.u_lane_bytes0.free_entries) &&
          dut.u_trigger.u_lane_bytes0.entry_start[slot] === 1'b1) begin
        starts++;
      end
    end
    if (starts > sot_in_queue_worst) begin
      sot_in_queue_worst = starts;
    end
  end

  task automatic two_bursts(input string name, input real trail, input real lpx, input real prepare,
                            input real zero, input int want_two);
    bytes_t    alone;
    bytes_t    data;
    expected_t expected[$];
    real       delay [4] = '{default: 0.0};
    logic [31:0] value;
    int        errors_before;
    read(DESKEW_ERRORS, value);
    errors_before = int'(value);
    sot_in_queue_worst = 0;
    alone = short_packet(8'h02, 16'h1357);
    clear_records();
    send_burst(alone, 1, 222.222, delay, '{default: 0}, 4'h1, prepare, zero, trail, lpx);
    wait (u_lane0.active === 1'b1);
    for (int lane = 1; lane < 4; lane++) begin
      delay[lane] = u_lane0.release_ps - $realtime + 0.25 * SAMPLE;
    end
    data = frame_data(2, 24);
    split_packets(data, 1'b0, expected);
    send_burst(data, 4, 222.222, delay, '{default: 0}, 4'hF, prepare, zero, trail, lpx);
    settle();
    note($sformatf("%s: at most %0d SOT entries in lane 0's trigger queue at once", name, sot_in_queue_worst));
    check({name, "_queue"}, want_two ? sot_in_queue_worst >= 2 : sot_in_queue_worst < 2,
          $sformatf("at most %0d SOT entries at once in lane 0's trigger-path queue", sot_in_queue_worst));
    read(DESKEW_ERRORS, value);
    check({name, "_lone_burst_count"}, int'(value) == errors_before + 1,
          $sformatf("DESKEW_ERRORS %0d, expected %0d for lane 0's lone burst", value, errors_before + 1));
    judge_burst({name, "_next"}, expected);
  endtask

  task automatic case_two_sot_queue();
    reset_all();
    control(4);
    write(TRACKER, {tracker_word(222.222)});
    set_slots(8'h39, frame_values, type_masks);
    // The longest wait, 224 samples and 255 cycles more
    write(DESKEW, {32'h00FF_00E0});
    wait_cycles(60);
    two_bursts("spec_timing", 60000.0, 50000.0, 40000.0, 105000.0, 0);

    // HS-settle of 8 lane cycles for the short LP timing
    write(TRACKER, {tracker_word(222.222, 8)});
    wait_cycles(40);
    two_bursts("short_timing", 6000.0, 10000.0, 10000.0, 20000.0, 1);

    // Longer HS-zero puts the next SOT word 249 to 269 cycles after the lone one, up to the longest wait of 269
    // cycles, so the lone start turns stale just before it would time out.
    for (int zero = 40; zero <= 54; zero += 2) begin
      two_bursts($sformatf("late_zero%0d", zero), 6000.0, 10000.0, 10000.0, zero * 1000.0, 1);
    end
  endtask

  // SETTINGS HOLD WITH NO ROOM FOR LANE 0'S SOT BYTE
  // The trigger path holds a burst's lane set and protocol from lane 0's time word until lane 0's SOT byte
  // leaves its queue. A lone lane-0 burst waits at the head of that queue for the longest deskew wait, and the
  // next burst follows at the short timing of two_sot_queue, so that its SOT byte can find the queue full. The
  // lanes are then written from two to four, and the burst after the write, with lane 0 the latest, must run on
  // four lanes on both paths with its marks.
  int sot_refused = 0;

  always @(posedge core_clk) begin
    if (dut.u_trigger.u_lane_bytes0.group_valid === 1'b1 && dut.u_trigger.u_lane_bytes0.first_flag === 1'b1 &&
        dut.u_trigger.u_lane_bytes0.overflow === 1'b1) begin
      sot_refused++;
    end
  end

  task automatic case_settings_hold();
    int  reached;
    int  held;
    real late [4] = '{150.0 * SAMPLE, 0.0, 0.0, 0.0};
    reset_all();
    control(2);
    write(TRACKER, {tracker_word(222.222, 8)});
    set_slots(8'h39, frame_values, type_masks);
    write(DESKEW, {32'h00FF_00E0});
    wait_cycles(60);
    reached = 0;
    held = 0;
    for (int length = 0; length <= 10; length++) begin
      bytes_t    alone;
      bytes_t    data;
      expected_t expected[$];
      real       delay [4] = '{default: 0.0};
      int        refused;
      bit        hold_left;
      string     label;
      label = $sformatf("lone%0d", length);

      // Lone lane-0 burst, then a two-lane burst at the short timing
      alone = long_packet(8'h2A, random_bytes(length), 1'b0);
      sot_refused = 0;
      sot_in_queue_worst = 0;
      clear_records();
      send_burst(alone, 1, 222.222, delay, '{default: 0}, 4'h1, 10000.0, 20000.0, 6000.0, 10000.0);
      wait (u_lane0.active === 1'b1);
      delay[1] = u_lane0.release_ps - $realtime + 0.25 * SAMPLE;
      data = frame_data(2, 16);
      split_packets(data, 1'b0, expected);
      send_burst(data, 2, 222.222, delay, '{default: 0}, 4'h3, 10000.0, 20000.0, 6000.0, 10000.0);
      settle();
      refused = sot_refused;
      hold_left = dut.u_trigger.u_align.start_held === 1'b1;
      reached += refused > 0;
      held += hold_left;
      judge_burst({label, "_second"}, expected, 1'b0);

      // Four lanes, lane 0 the latest
      control(4);
      wait_cycles(20);
      expected = {};
      data = frame_data(2, 16);
      split_packets(data, 1'b0, expected);
      clear_records();
      send_burst(data, 4, 222.222, late);
      settle();
      note($sformatf("lone burst of %0d bytes: %0d SOT entries at once, %0d SOT groups refused, hold %s after the second burst, %0d packets and %0d triggers after the write",
                     alone.size(), sot_in_queue_worst, refused, hold_left ? "still set" : "clear", received.size(),
                     triggers.size()));
      judge_burst({label, "_after_write"}, expected);
      control(2);
      wait_cycles(20);
    end
    check("no_room_reached", reached > 0,
          $sformatf("%0d of 11 trials in which lane 0's trigger queue had no room for an SOT byte, %0d left the hold set",
                    reached, held));
  endtask

  // LANE 0 RESET AT ITS SOT WORD
  // Lane 0's reset falls so that lane_ready drops just before or 1 to 4 cycles after lane 0's SOT word of a
  // two-lane burst reaches the top, and CONTROL is written from two lanes to four while lane_ready is low. The
  // cut burst is counted once in DESKEW_ERRORS. The trigger path must not keep that burst's lane set, so the
  // first burst after the reset, with lane 0 the latest by 150 samples, runs on four lanes on both paths with
  // its marks. The partition drops word_valid and lane_ready in the same cycle, so no word comes in the cycle in
  // which lane_ready falls.
  longint reset_edges = 0;
  longint reset_sot_edge = -1;             // lane 0's SOT word at the top
  longint reset_fall_edge = -1;            // lane_ready of lane 0 falling
  bit     reset_ready_was = 1'b0;

  always @(posedge core_clk) begin
    if (dut.word_valid[0] === 1'b1 && dut.word_data[0][25] === 1'b1) begin
      reset_sot_edge = reset_edges;
    end
    if (reset_ready_was && dut.lane_ready[0] === 1'b0) begin
      reset_fall_edge = reset_edges;
    end
    reset_ready_was = dut.lane_ready[0] === 1'b1;
    reset_edges++;
  end

  task automatic case_lane0_reset_sot();
    real       late [4] = '{150.0 * SAMPLE, 0.0, 0.0, 0.0};
    real       even [4] = '{default: 0.0};
    int        reached [5] = '{default: 0};  // by cycles from the SOT word to the fall
    int        false_triggers;
    int        count_wrong;
    string     count_detail;
    string     reached_text;
    bit        all_reached;
    reset_all();
    control(2);
    write(TRACKER, {tracker_word(222.222)});
    set_slots(8'h39, frame_values, type_masks);
    wait_cycles(60);
    false_triggers = 0;
    count_wrong = 0;
    count_detail = "";

    // The port falls from 8 to 14 lane cycles after lane 0's first bits, in quarter cycles.
    for (int step = 32; step <= 56; step++) begin
      bytes_t      data;
      expected_t   cut[$];
      expected_t   expected[$];
      logic [31:0] value;
      int          errors_before;
      int          offset;
      int          next;
      string       label;
      label = $sformatf("step%0d", step);

      // Two-lane burst cut by lane 0's reset
      read(DESKEW_ERRORS, value);
      errors_before = int'(value);
      data = frame_data(2, 16);
      split_packets(data, 1'b0, cut);
      clear_records();
      reset_sot_edge = -1;
      reset_fall_edge = -1;
      send_burst(data, 2, 222.222, even, '{default: 0}, 4'h3);
      @(posedge dut.u_lane0.stream_start);
      #(step * 711.0 / 4.0);
      lane_rst_n[0] = 1'b0;
      while (dut.lane_ready[0] !== 1'b0) begin
        @(negedge core_clk);
      end
      control(4);
      wait_cycles(60);
      lane_rst_n[0] = 1'b1;
      while (dut.lane_ready[0] !== 1'b1) begin
        @(negedge core_clk);
      end
      settle();
      offset = reset_sot_edge >= 0 ? int'(reset_fall_edge - reset_sot_edge) : -1;
      if (offset >= 0 && offset <= 4) begin
        reached[offset]++;
      end
      read(DESKEW_ERRORS, value);
      if (int'(value) != errors_before + 1 && count_wrong == 0) begin
        count_detail = $sformatf("%s: DESKEW_ERRORS %0d to %0d", label, errors_before, value);
      end
      count_wrong += int'(value) != errors_before + 1;
      next = 0;
      foreach (triggers[index]) begin
        while (next < cut.size() && slots_of(cut[next].header) != triggers[index].slot) begin
          next++;
        end
        if (next == cut.size()) begin
          false_triggers++;
        end else begin
          next++;
        end
      end
      note($sformatf("%s: lane_ready fell %s, %0d packets and %0d triggers of the cut burst, hold %s", label,
                     offset >= 0 ? $sformatf("%0d cycles after lane 0's SOT word", offset) :
                                   "with no SOT word of lane 0 at the top", received.size(), triggers.size(),
                     dut.u_trigger.u_align.start_held === 1'b1 ? "still set" : "clear"));

      // Four lanes, lane 0 the latest
      data = frame_data(2, 16);
      split_packets(data, 1'b0, expected);
      clear_records();
      send_burst(data, 4, 222.222, late);
      settle();
      judge_burst({label, "_after_reset"}, expected);
      control(2);
      wait_cycles(20);
    end

    all_reached = 1'b1;
    reached_text = "";
    for (int offset = 1; offset <= 4; offset++) begin
      all_reached &= reached[offset] > 0;
      reached_text = {reached_text, $sformatf(" %0d", reached[offset])};
    end
    check("offsets_reached", all_reached,
          $sformatf("trials with lane_ready falling 1 to 4 cycles after lane 0's SOT word:%s", reached_text));
    check("cut_counted", count_wrong == 0,
          count_wrong == 0 ? "every cut burst counted once in DESKEW_ERRORS" : count_detail);
    check("no_false_trigger", false_triggers == 0,
          $sformatf("%0d triggers of a cut burst that no header of it explains", false_triggers));
  endtask

  // RESET OF EACH LANE AROUND ITS SOT WORD
  // One lane's reset, or two lanes' together, falls before the lane's SOT word reaches the top, 1 to 4 cycles after
  // it, through the burst and after its EOT word. CONTROL is written while lane_ready is low, to another lane set or
  // to the same one, or not at all. What leaves of the cut burst must be the first of its packets, the last of them
  // possibly cut with out_error, with a trigger only for a header that matches. The cut is counted once in
  // DESKEW_ERRORS unless the lane's EOT word came first or the lane is outside the burst's lane set, in which cases
  // the burst leaves whole. A burst in which another lane of the set gives no SOT word never runs, whatever the
  // reset. The first
  // burst after the reset, on the lanes that CONTROL then holds and with one lane the latest by 150 samples, must
  // leave whole with its marks.
  logic [3:0] swept_mask = 4'b0001;
  longint     swept_edges = 0;
  longint     swept_first_edge = -1;       // lane 0's SOT word at the top
  longint     lane_sot_edge [4];
  longint     lane_eot_edge [4];
  longint     lane_fall_edge [4];
  longint     lane_rise_edge [4];
  longint     lane_trailer_edge [4];       // the word that completes the lane's data and its trailer share
  int         lane_bits [4];               // bits of the lane's words from its SOT word on
  int         lane_bits_at_fall [4];
  bit         lane_ready_was [4] = '{default: 1'b0};
  int         swept_trailer_bits = 0;      // a lane's data and its share of the trailer's first 8 bytes

  always @(posedge core_clk) begin
    if (dut.word_valid[0] === 1'b1 && dut.word_data[0][25] === 1'b1) begin
      swept_first_edge = swept_edges;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (dut.word_valid[lane] === 1'b1 && dut.word_data[lane][25] === 1'b1) begin
        lane_sot_edge[lane] = swept_edges;
        lane_bits[lane] = 0;
      end
      if (dut.word_valid[lane] === 1'b1) begin
        lane_bits[lane] += int'(dut.word_data[lane][31:26]);
        if (lane_bits[lane] >= swept_trailer_bits && lane_trailer_edge[lane] < 0 && lane_sot_edge[lane] >= 0) begin
          lane_trailer_edge[lane] = swept_edges;
        end
      end
      if (dut.word_valid[lane] === 1'b1 && dut.word_data[lane][24] === 1'b1 && lane_sot_edge[lane] >= 0) begin
        lane_eot_edge[lane] = swept_edges;
      end
      if (lane_ready_was[lane] && dut.lane_ready[lane] === 1'b0) begin
        lane_fall_edge[lane] = swept_edges;
        lane_bits_at_fall[lane] = lane_bits[lane];
      end
      if (!lane_ready_was[lane] && dut.lane_ready[lane] === 1'b1) begin
        lane_rise_edge[lane] = swept_edges;
      end
      lane_ready_was[lane] = dut.lane_ready[lane] === 1'b1;
    end
    swept_edges++;
  end

  longint     control_edge = -1;           // the port accepts a packet's last word

  always @(posedge core_clk) begin
    if (cfg_valid === 1'b1 && cfg_ready === 1'b1 && cfg_last === 1'b1) begin
      control_edge = swept_edges;
    end
  end

  function automatic void clear_lane_records();
    swept_first_edge = -1;
    lane_sot_edge = '{default: -1};
    lane_eot_edge = '{default: -1};
    lane_fall_edge = '{default: -1};
    lane_rise_edge = '{default: -1};
    lane_trailer_edge = '{default: -1};
    lane_bits = '{default: 0};
    lane_bits_at_fall = '{default: 0};
  endfunction

  function automatic logic [3:0] lane_mask(input int lanes);
    return lanes == 4 ? 4'hF : lanes == 2 ? 4'h3 : 4'h1;
  endfunction

  task automatic wait_stream_start(input int lane);
    case (lane)
      0: @(posedge dut.u_lane0.stream_start);
      1: @(posedge dut.u_lane1.stream_start);
      2: @(posedge dut.u_lane2.stream_start);
      default: @(posedge dut.u_lane3.stream_start);
    endcase
  endtask

  task automatic wait_ready(input logic [3:0] mask, input logic level);
    while (((dut.lane_ready ^ {4{!level}}) & mask) !== mask) begin
      @(negedge core_clk);
    end
  endtask

  // Packets and triggers of a burst cut by a lane reset
  task automatic judge_cut(input string name, input expected_t sent[$], input bit sot_seen);
    int    wrong;
    int    next;
    string detail;
    wrong = 0;
    detail = "";
    if (!sot_seen && received.size() != 0) begin
      wrong++;
      detail = $sformatf("%0d packets of a burst whose SOT word on the reset lane never reached the top",
                         received.size());
    end
    if (received.size() > sent.size() && wrong == 0) begin
      wrong++;
      detail = $sformatf("%0d packets, %0d sent", received.size(), sent.size());
    end
    for (int index = 0; index < received.size() && index < sent.size(); index++) begin
      bit last;
      bit whole;
      bit prefix;
      last = index == received.size() - 1;
      whole = received[index].data == sent[index].data && !received[index].error;
      prefix = received[index].data.size() <= sent[index].data.size() && received[index].error;
      for (int position = 0; prefix && position < received[index].data.size(); position++) begin
        prefix = received[index].data[position] == sent[index].data[position];
      end
      if (!(whole || (last && prefix)) && wrong == 0) begin
        detail = $sformatf("packet %0d of %0d: %0d bytes %s error %0b, sent %0d bytes %s", index, received.size(),
                           received[index].data.size(), hex_of(received[index].data, 8), received[index].error,
                           sent[index].data.size(), hex_of(sent[index].data, 8));
        wrong++;
      end
    end
    check({name, "_packets"}, wrong == 0,
          wrong == 0 ? $sformatf("%0d of %0d packets, in order, the last whole or ending with out_error",
                                 received.size(), sent.size()) : detail);

    // Each trigger must belong to a header of the burst, in order, and a packet carries out_trigger exactly when
    // a trigger with its tag fired.
    wrong = 0;
    detail = "";
    next = 0;
    foreach (triggers[index]) begin
      while (next < sent.size() && slots_of(sent[next].header) != triggers[index].slot) begin
        next++;
      end
      if (next == sent.size() && wrong == 0) begin
        detail = $sformatf("trigger %0d (slots %02h) explained by no header of the burst", index, triggers[index].slot);
        wrong++;
      end else begin
        next++;
      end
    end
    for (int index = 0; index < received.size() && index < sent.size(); index++) begin
      bit fired;
      fired = 1'b0;
      foreach (triggers[number]) begin
        fired |= triggers[number].tag === received[index].tag && triggers[number].slot == slots_of(sent[index].header);
      end
      if (received[index].trigger && slots_of(sent[index].header) == 0 && wrong == 0) begin
        detail = $sformatf("packet %0d (header %08h) out_trigger 1 with no matching slot", index, sent[index].header);
        wrong++;
      end else if (received[index].trigger != fired && !received[index].error && wrong == 0) begin
        detail = $sformatf("packet %0d (header %08h) out_trigger %0b, its trigger %s", index, sent[index].header,
                           received[index].trigger, fired ? "fired" : "did not fire");
        wrong++;
      end
    end
    check({name, "_marks"}, wrong == 0,
          wrong == 0 ? $sformatf("%0d triggers, each for a header of the burst and on its packet", triggers.size()) :
                       detail);
  endtask

  // The reset lanes are reset_mask. A missing lane (0 to 3) sends nothing in the cut burst. An early lane is the
  // reset lane with the others 208 samples behind it in the cut burst, the window at 224 samples and the reset at its
  // minimum length, the closest that the lane comes to being ready again before the trigger path runs the burst. A
  // slow sweep runs at 1.5 Gb/s, where the SOT word closes with the bits of its 11th lane cycle, about 12 bits, so a
  // lane queue can hold the SOT byte alone when the trigger path gives the burst up.
  task automatic lane_reset_sweep(input logic [3:0] reset_mask, input int cut_lanes, input int next_lanes,
                                  input bit with_write, input int late_lane, input int missing_lane = -1,
                                  input bit early = 1'b0, input bit slow = 1'b0);
    real    delay [4] = '{default: 0.0};
    real    late [4] = '{default: 0.0};
    int     reached [5] = '{default: 0};     // by cycles from the SOT word to the fall
    int     before_sot;
    int     after_eot;
    int     ready_early;
    int     lane;
    int     step;
    int     lanes_now;
    string  sweep;
    string  reached_text;
    bit     all_reached;
    bit     outside;
    real    ui;
    int     scale;                           // of the sweep's steps after the SOT word
    ui = slow ? 666.667 : 222.222;
    scale = slow ? 3 : 1;
    lane = 0;
    while (!reset_mask[lane]) begin
      lane++;
    end
    sweep = reset_mask == (4'b0001 << lane) ? $sformatf("lane%0d", lane) : $sformatf("lanes%0d%0d", lane,
            $clog2(int'(reset_mask) - (1 << lane)));
    if (missing_lane >= 0) begin
      sweep = $sformatf("%s_missing%0d", sweep, missing_lane);
    end
    if (slow) begin
      sweep = {sweep, "_slow"};
    end
    if (early) begin
      sweep = {sweep, "_early"};
      for (int other = 0; other < 4; other++) begin
        delay[other] = reset_mask[other] ? 0.0 : 208.0 * SAMPLE;
      end
    end
    sweep = $sformatf("%s_%s%0dto%0d_late%0d", sweep, with_write ? "write" : "alone", cut_lanes, next_lanes, late_lane);
    late[late_lane] = 150.0 * SAMPLE;
    outside = (reset_mask & lane_mask(cut_lanes)) == 0;
    swept_mask = reset_mask;
    reset_all();
    control(cut_lanes);
    write(TRACKER, {tracker_word(ui)});
    set_slots(8'h39, frame_values, type_masks);
    if (early) begin
      write(DESKEW, {32'h0020_00E0});
    end
    wait_cycles(60);
    lanes_now = cut_lanes;
    before_sot = 0;
    after_eot = 0;
    ready_early = 0;

    // Quarter lane cycles after the lane's first bits: sparse before the SOT word, every quarter cycle around it,
    // every three lane cycles through the data and every twelve through the trailer, up to two trials after the
    // EOT word.
    step = 0;
    while (after_eot < 2 && step <= 800 * scale) begin
      bytes_t      data;
      expected_t   cut[$];
      expected_t   expected[$];
      logic [31:0] value;
      int          errors_before;
      int          offset;
      int          fall_bits;
      longint      latest_sot;
      longint      nearest_trailer;
      bit          sot_seen;
      bit          eot_first;
      bit          kept;
      bit          trailer_found;
      bit          none_seen;
      string       label;
      label = $sformatf("%s_step%0d", sweep, step);
      if (lanes_now != cut_lanes) begin
        control(cut_lanes);
        wait_cycles(20);
        lanes_now = cut_lanes;
      end
      u_lane0.rewind();
      u_lane1.rewind();
      u_lane2.rewind();
      u_lane3.rewind();
      burst_number = 0;

      // Burst cut by the lanes' reset
      read(DESKEW_ERRORS, value);
      errors_before = int'(value);
      data = frame_data(2, 16);
      split_packets(data, 1'b0, cut);
      clear_records();
      clear_lane_records();
      swept_trailer_bits = (8 * data.size() + 64) / cut_lanes;
      send_burst(data, cut_lanes, ui, delay, '{default: 0},
                 (outside ? 4'hF : lane_mask(cut_lanes)) & ~(missing_lane >= 0 ? 4'b0001 << missing_lane : 4'b0000));
      wait_stream_start(lane);
      #(step * 711.0 / 4.0);
      lane_rst_n = lane_rst_n & ~reset_mask;
      if (early) begin
        #(16 * 712.0);
        lane_rst_n = 4'hF;
        wait_ready(reset_mask, 1'b0);
      end else begin
        wait_ready(reset_mask, 1'b0);
        if (with_write) begin
          // The write must come after lane 0's time word, or the cut burst itself runs on the new lane set.
          for (int wait_count = 0; !reset_mask[0] && swept_first_edge < 0 && wait_count < 200; wait_count++) begin
            @(negedge core_clk);
          end
          wait_cycles(3);
          control(next_lanes);
          lanes_now = next_lanes;
        end
        wait_cycles(60);
        lane_rst_n = 4'hF;
      end
      wait_ready(reset_mask, 1'b1);
      settle();

      // The earliest row of the reset lanes decides: a lane with no SOT word before its fall drops the burst, and
      // the burst leaves whole only when every reset lane's EOT word came first.
      sot_seen = 1'b1;
      eot_first = 1'b1;
      trailer_found = 1'b1;
      nearest_trailer = 1000000;
      for (int other = 0; other < 4; other++) begin
        if (reset_mask[other]) begin
          sot_seen &= lane_sot_edge[other] >= 0 && lane_sot_edge[other] < lane_fall_edge[other];
          eot_first &= lane_eot_edge[other] >= 0 && lane_eot_edge[other] < lane_fall_edge[other];
          trailer_found &= lane_trailer_edge[other] >= 0 && lane_trailer_edge[other] < lane_fall_edge[other];
          if (lane_fall_edge[other] - lane_trailer_edge[other] < nearest_trailer) begin
            nearest_trailer = lane_fall_edge[other] - lane_trailer_edge[other];
          end
        end
      end
      eot_first &= sot_seen;
      kept = outside || eot_first;

      // The store holds an SOT word in its input register in the cycle after the word is at the top and writes it in
      // the next. With every lane of the set cut before that write, no word of the burst is stored, no wait starts
      // and nothing is counted.
      none_seen = 1'b1;
      for (int other = 0; other < cut_lanes; other++) begin
        none_seen &= lane_sot_edge[other] < 0 ||
                     (reset_mask[other] && lane_fall_edge[other] >= 0 && lane_fall_edge[other] - lane_sot_edge[other] <= 1);
      end
      trailer_found &= !kept && sot_seen;
      offset = sot_seen ? int'(lane_fall_edge[lane] - lane_sot_edge[lane]) : -1;
      if (offset >= 1 && offset <= 4) begin
        reached[offset]++;
      end
      before_sot += !sot_seen;
      after_eot += eot_first;
      latest_sot = -1;
      for (int other = 0; other < cut_lanes; other++) begin
        latest_sot = lane_sot_edge[other] > latest_sot ? lane_sot_edge[other] : latest_sot;
      end
      ready_early += sot_seen && lane_rise_edge[lane] >= 0 && lane_rise_edge[lane] < latest_sot + 5;
      if (early && sot_seen && !eot_first) begin
        note($sformatf("%s: lane_ready low for %0d cycles, high again %0d cycles after the last SOT word", label,
                       lane_rise_edge[lane] - lane_fall_edge[lane], lane_rise_edge[lane] - latest_sot));
      end
      fall_bits = lane_bits_at_fall[lane];
      note($sformatf("%s: lane_ready fell %s after %0d bits of the lane (%0d of data), %0d packets and %0d triggers",
                     label,
                     !sot_seen ? "before the lane's SOT word reached the top" :
                     eot_first ? $sformatf("%0d cycles after the lane's EOT word",
                                           lane_fall_edge[lane] - lane_eot_edge[lane]) :
                                 $sformatf("%0d cycles after the lane's SOT word", offset),
                     fall_bits, 8 * data.size() / cut_lanes, received.size(), triggers.size()));
      if (missing_lane >= 0) begin
        check({label, "_dropped"}, received.size() == 0 && triggers.size() == 0,
              $sformatf("%0d packets and %0d triggers of a burst in which lane %0d sent nothing", received.size(),
                        triggers.size(), missing_lane));
      end else if (kept) begin
        judge_burst({label, "_whole"}, cut);
      end else begin
        judge_cut({label, "_cut"}, cut, sot_seen);
      end

      // The stream path finds the trailer in the held header after the last packet and the 4 bytes after it, and a
      // cut that it reaches after that is not counted. A fall before the lane's word that completes those 8 bytes
      // must be counted, and one from 41 cycles after it (the stream path's latency to a burst's first beat) must
      // not. Between the two the count depends on the stream path's pipeline and is only noted.
      read(DESKEW_ERRORS, value);
      if (missing_lane >= 0) begin
        check({label, "_counted"}, int'(value) == errors_before + 1,
              $sformatf("DESKEW_ERRORS %0d to %0d, expected one count for the burst that never ran", errors_before,
                        value));
      end else if (trailer_found && nearest_trailer < 41) begin
        note($sformatf("%s: count not judged, fall %0d cycles after the trailer's first 8 bytes, DESKEW_ERRORS %0d to %0d",
                       label, nearest_trailer, errors_before, value));
      end else if (none_seen && !outside) begin
        check({label, "_not_counted"}, int'(value) == errors_before,
              $sformatf("DESKEW_ERRORS %0d to %0d, expected no count for a burst with no SOT word stored",
                        errors_before, value));
      end else begin
        check({label, kept ? "_not_counted" : trailer_found ? "_trailer_not_counted" : "_counted"},
              int'(value) == errors_before + (kept || trailer_found ? 0 : 1),
              $sformatf("DESKEW_ERRORS %0d to %0d, expected %s", errors_before, value,
                        kept ? "no count after the EOT word or outside the lane set" :
                        trailer_found ? "no count for a cut in the trailer" : "one count for the cut burst"));
      end

      // First burst after the reset
      data = frame_data(2, 16);
      split_packets(data, 1'b0, expected);
      clear_records();
      send_burst(data, lanes_now, ui, late, '{default: 0}, lane_mask(lanes_now));
      settle();
      judge_burst({label, "_after_reset"}, expected);
      step += step < 32 ? 8 : step < 56 ? 1 : step < 368 * scale ? 12 * scale : 48 * scale;
    end

    all_reached = 1'b1;
    reached_text = "";
    for (int offset = 1; offset <= 4; offset++) begin
      all_reached &= reached[offset] > 0;
      reached_text = {reached_text, $sformatf(" %0d", reached[offset])};
    end
    check({sweep, "_span"}, all_reached && before_sot > 0 && after_eot > 0,
          $sformatf("%0d trials before the SOT word, 1 to 4 cycles after it:%s, %0d after the EOT word%s", before_sot,
                    reached_text, after_eot,
                    early ? $sformatf(", %0d with the lane ready again before the last SOT word + 5", ready_early) :
                            ""));
  endtask

  // CONTROL WRITTEN AT LANE 0'S SOT WORD
  // Lane 0's reset falls 1 to 4 cycles after its SOT word of a two-lane burst, and CONTROL is written from two lanes
  // to four with its last word accepted from 8 cycles before that word reaches the top to 8 after it. A word
  // accepted in cycle A is in CONTROL from A+2 and the store writes lane 0's time word in W+2, with W the cycle of the
  // SOT word at the top, so a write with A no later than W applies to the cut burst. Lanes 2 and 3 send nothing, so
  // that burst never runs and leaves nothing. A later write applies to the next burst. Either way the cut burst is
  // counted once and the next one, on four lanes with lane 0 the latest, leaves whole with its marks.
  task automatic control_at_sot_sweep();
    real    even [4] = '{default: 0.0};
    real    late [4] = '{150.0 * SAMPLE, 0.0, 0.0, 0.0};
    int     earliest;
    int     latest;
    swept_mask = 4'b0001;
    reset_all();
    control(2);
    write(TRACKER, {tracker_word(222.222)});
    set_slots(8'h39, frame_values, type_masks);
    wait_cycles(60);
    earliest = 1000;
    latest = -1000;
    for (int step = 37; step <= 52; step += 4) begin
      for (int write_at = 0; write_at <= 24; write_at++) begin
        bytes_t      data;
        expected_t   cut[$];
        expected_t   expected[$];
        logic [31:0] value;
        int          errors_before;
        int          accepted;
        string       label;
        label = $sformatf("lane0_control_at_sot_step%0d_write%0d", step, write_at);
        u_lane0.rewind();
        u_lane1.rewind();
        u_lane2.rewind();
        u_lane3.rewind();
        burst_number = 0;

        // Burst cut by lane 0's reset, with the write around its SOT word
        read(DESKEW_ERRORS, value);
        errors_before = int'(value);
        data = frame_data(2, 16);
        split_packets(data, 1'b0, cut);
        clear_records();
        clear_lane_records();
        control_edge = -1;
        send_burst(data, 2, 222.222, even, '{default: 0}, 4'h3);
        wait_stream_start(0);
        fork
          begin
            #(step * 711.0 / 4.0);
            lane_rst_n[0] = 1'b0;
          end
          begin
            // The port's words change only at a falling edge, as every other write of the bench does.
            wait_cycles(write_at + 1);
            control(4);
          end
        join
        wait_ready(4'b0001, 1'b0);
        wait_cycles(60);
        lane_rst_n[0] = 1'b1;
        wait_ready(4'b0001, 1'b1);
        settle();
        accepted = lane_sot_edge[0] >= 0 ? int'(control_edge - lane_sot_edge[0]) : 1000;
        earliest = accepted < earliest ? accepted : earliest;
        latest = accepted > latest ? accepted : latest;
        note($sformatf("%s: CONTROL's last word accepted %0d cycles after lane 0's SOT word, lane_ready %0d cycles after it, %0d packets and %0d triggers",
                       label, accepted, lane_fall_edge[0] - lane_sot_edge[0], received.size(), triggers.size()));
        if (accepted <= 0) begin
          check({label, "_dropped"}, received.size() == 0 && triggers.size() == 0,
                $sformatf("%0d packets and %0d triggers of a burst that the write took to four lanes", received.size(),
                          triggers.size()));
        end else begin
          judge_cut({label, "_cut"}, cut, 1'b1);
        end
        read(DESKEW_ERRORS, value);
        check({label, "_counted"}, int'(value) == errors_before + 1,
              $sformatf("DESKEW_ERRORS %0d to %0d, expected one count for the cut burst", errors_before, value));

        // First burst after the reset
        data = frame_data(2, 16);
        split_packets(data, 1'b0, expected);
        clear_records();
        send_burst(data, 4, 222.222, late);
        settle();
        judge_burst({label, "_after_reset"}, expected);
        control(2);
        wait_cycles(20);
      end
    end
    check("lane0_control_at_sot_span", earliest <= -8 && latest >= 8,
          $sformatf("CONTROL's last word accepted from %0d to %0d cycles after lane 0's SOT word", earliest, latest));
  endtask

  // Lane 0 and then the reset lane is the latest in the next burst. Lanes 2 and 3 are outside a two-lane set, and
  // their reset must then leave the burst whole.
  task automatic case_lane_reset_sot();
    for (int lane = 0; lane < 4; lane++) begin
      for (int late_lane = 0; late_lane <= lane; late_lane += lane == 0 ? 1 : lane) begin
        if (late_lane < 2) begin
          lane_reset_sweep(4'b0001 << lane, 2, 2, 1'b0, late_lane);
        end
        lane_reset_sweep(4'b0001 << lane, 2, 4, 1'b1, late_lane);
        lane_reset_sweep(4'b0001 << lane, 4, 4, 1'b0, late_lane);
        lane_reset_sweep(4'b0001 << lane, 4, 4, 1'b1, late_lane);
        if (late_lane < 2) begin
          lane_reset_sweep(4'b0001 << lane, 4, 2, 1'b1, late_lane);
        end
      end
    end

    // Another lane sends nothing, the lane is early with a reset of the minimum length, and the line runs at 1.5 Gb/s
    for (int lane = 0; lane < 4; lane++) begin
      lane_reset_sweep(4'b0001 << lane, 4, 4, 1'b0, 0, (lane + 1) % 4);
      lane_reset_sweep(4'b0001 << lane, 4, 4, 1'b1, 0, (lane + 1) % 4);
      lane_reset_sweep(4'b0001 << lane, 4, 4, 1'b0, 0, -1, 1'b1);
      lane_reset_sweep(4'b0001 << lane, 4, 4, 1'b0, 0, -1, 1'b0, 1'b1);
      lane_reset_sweep(4'b0001 << lane, 4, 4, 1'b1, 0, -1, 1'b0, 1'b1);
    end

    // Two lanes reset together
    lane_reset_sweep(4'b0011, 2, 2, 1'b0, 0);
    lane_reset_sweep(4'b0011, 2, 4, 1'b1, 0);
    lane_reset_sweep(4'b0011, 4, 4, 1'b0, 0);
    lane_reset_sweep(4'b0110, 4, 4, 1'b1, 0);
    lane_reset_sweep(4'b1100, 4, 4, 1'b0, 0);
    lane_reset_sweep(4'b0101, 4, 4, 1'b1, 0);
    control_at_sot_sweep();
  endtask

  // TRIGGER PATH GAVE UP, STREAM PATH KEPT
  // Each lane carries four bytes, all in its SOT word. Lane 2's clock stops for 80 ns as its SOT word leaves the
  // packer, so that word reaches the top late with its own tag. The trigger path times out and gives the burst
  // up. Behind a stored burst that the output holds, the stream path counts no wait, finds every SOT tag within
  // the window and keeps the burst, whose packets must then carry out_trigger = 0 with no trigger for them.
  // Without the backlog both paths drop the burst.
  bit stop_at_sot = 1'b0;

  // Just after the edge that puts the SOT word in the packer's output register, before the edge that writes it
  // into the elastic buffer.
  always @(posedge lane_clk2) begin
    #1;
    if (stop_at_sot && dut.u_lane2.packed_valid === 1'b1 && dut.u_lane2.packed_word[25] === 1'b1) begin
      stop_at_sot = 1'b0;
      u_lane2.set_clock((2.0 * 80000.0 / 711.0 - 1.0) * 1.0e6, 0.0);
      @(negedge lane_clk2);
      #1;
      u_lane2.set_clock(0.0, 0.0);
    end
  end

  function automatic bytes_t four_short();
    bytes_t data;
    data = {short_packet(8'h08, 16'h0A0B), short_packet(8'h02, 16'h1357), short_packet(8'h01, 16'h2468),
            short_packet(8'h03, 16'h0F0F)};
    return data;
  endfunction

  task automatic case_trigger_gave_up();
    logic [31:0] values [8] = '{32'h01, 32'h02, 32'h03, 32'h08, 32'h2A, 32'h2B, 32'h1E, 32'h0};
    real       even [4] = '{default: 0.0};
    expected_t first[$];
    expected_t expected[$];
    bytes_t    data;
    logic [31:0] value;
    int        errors_before;
    int        marked;
    reset_all();
    control(4);
    write(TRACKER, {tracker_word(222.222)});
    set_slots(8'h7F, values, type_masks);
    wait_cycles(60);

    // Without a backlog both paths drop the burst.
    read(DESKEW_ERRORS, value);
    errors_before = int'(value);
    clear_records();
    stop_at_sot = 1'b1;
    send_burst(four_short(), 4, 222.222, even);
    settle();
    read(DESKEW_ERRORS, value);
    // Lane 2's late SOT word times out again on its own, so the count may rise by two.
    check("alone_dropped", received.size() == 0 && triggers.size() == 0 && int'(value) > errors_before,
          $sformatf("%0d packets, %0d triggers, DESKEW_ERRORS %0d to %0d, expected none and a count", received.size(),
                    triggers.size(), errors_before, value));

    // Behind a stored burst
    ready_share = 0;
    data = frame_data(3, 60);
    split_packets(data, 1'b0, first);
    clear_records();
    send_burst(data, 4, 222.222, even);
    while (!lanes_idle()) begin
      @(negedge core_clk);
    end
    data = four_short();
    split_packets(data, 1'b0, expected);
    stop_at_sot = 1'b1;
    send_burst(data, 4, 222.222, even);
    while (!lanes_idle()) begin
      @(negedge core_clk);
    end
    note($sformatf("SOT tags of the late burst spread %0d samples; lane 2's SOT word reached the top %0d cycles after lane 0's",
                   measured_spread(), sot_cycle[2] - sot_cycle[0]));
    wait_cycles(100);
    ready_share = 256;
    settle();
    begin
      int wrong;
      wrong = received.size() != first.size() + expected.size();
      for (int packet = 0; packet < received.size() && packet < first.size() + expected.size(); packet++) begin
        if (received[packet].data != (packet < first.size() ? first[packet].data :
                                      expected[packet - first.size()].data)) begin
          wrong++;
        end
      end
      check("backlog_packets", wrong == 0, $sformatf("%0d packets, %0d expected, %0d wrong", received.size(),
            first.size() + expected.size(), wrong));
    end
    marked = 0;
    for (int packet = first.size(); packet < received.size(); packet++) begin
      marked += received[packet].trigger;
    end
    begin
      int matching_first;
      matching_first = 0;
      foreach (first[packet]) begin
        matching_first += slots_of(first[packet].header) != 0;
      end
      check("given_up_unmarked", marked == 0 && triggers.size() == matching_first,
            $sformatf("%0d of the kept burst's packets marked, %0d triggers against %0d from the burst ahead",
                      marked, triggers.size(), matching_first));
    end
  endtask

  // SHIFT MODE THROUGH THE CLOCK MUXES
  // Seventeen clock nets are watched, the top's core clock, each partition's lane and core clock, and the eight
  // SRAM clocks behind their gates. In shift (test_mode and scan_en set, while every reset was asserted) each
  // must rise exactly at the rising edges of test_clk and nowhere else, with the gates held open by scan_en,
  // while the functional clocks keep running. Back in func each follows its functional clock, the idle SRAM
  // clocks stop, and a burst decodes.
  localparam int WATCHED = 17;

  wire [WATCHED-1:0] watched = {
    dut.u_stream.u_fifo3.clock_high, dut.u_stream.u_fifo3.clock_low,
    dut.u_stream.u_fifo2.clock_high, dut.u_stream.u_fifo2.clock_low,
    dut.u_stream.u_fifo1.clock_high, dut.u_stream.u_fifo1.clock_low,
    dut.u_stream.u_fifo0.clock_high, dut.u_stream.u_fifo0.clock_low,
    dut.u_lane3.core_clock, dut.u_lane2.core_clock, dut.u_lane1.core_clock, dut.u_lane0.core_clock,
    dut.u_lane3.lane_clock, dut.u_lane2.lane_clock, dut.u_lane1.lane_clock, dut.u_lane0.lane_clock,
    dut.clk
  };

  real    rise_core = -1.0;
  real    rise_test = -1.0;
  real    rise_lane [4] = '{default: -1.0};
  int     watched_edges [WATCHED] = '{default: 0};
  int     watched_wrong [WATCHED] = '{default: 0};
  int     test_edges = 0;
  bit     watching = 1'b0;

  always @(posedge core_clk) rise_core = $realtime;
  always @(posedge lane_clk0) rise_lane[0] = $realtime;
  always @(posedge lane_clk1) rise_lane[1] = $realtime;
  always @(posedge lane_clk2) rise_lane[2] = $realtime;
  always @(posedge lane_clk3) rise_lane[3] = $realtime;

  always @(posedge free_test_clk) begin
    rise_test = $realtime;
    if (watching) begin
      test_edges++;
    end
  end

  for (genvar index = 0; index < WATCHED; index++) begin : g_watch
    always @(posedge watched[index]) begin
      real reference;
      #0;
      if (test_mode) begin
        reference = rise_test;
      end else if (index >= 1 && index <= 4) begin
        reference = rise_lane[index - 1];
      end else begin
        reference = rise_core;
      end
      if (watching) begin
        watched_edges[index]++;
        if ($realtime - reference > 0.5) begin
          watched_wrong[index]++;
        end
      end
    end
  end

  function automatic string watched_name(input int index);
    if (index == 0) return "core clock";
    if (index <= 4) return $sformatf("lane %0d lane clock", index - 1);
    if (index <= 8) return $sformatf("lane %0d core clock", index - 5);
    return $sformatf("SRAM clock %0d", index - 9);
  endfunction

  // Counts edges of every watched net over a time and checks them against the expected counts.
  task automatic watch_clocks(input string name, input real duration, input bit shift, input bit sram_idle);
    int wrong;
    string detail;
    watched_edges = '{default: 0};
    watched_wrong = '{default: 0};
    test_edges = 0;
    watching = 1'b1;
    #(duration);
    watching = 1'b0;
    wrong = 0;
    detail = "";
    for (int index = 0; index < WATCHED; index++) begin
      int expected;
      if (shift) begin
        expected = test_edges;
      end else if (index >= 9 && sram_idle) begin
        expected = 0;
      end else begin
        expected = int'(duration / 711.0);
      end
      // A functional count may differ by one edge at either end of the window.
      if (watched_wrong[index] != 0 || (shift || (index >= 9 && sram_idle) ? watched_edges[index] != expected :
                                          watched_edges[index] < expected - 1 || watched_edges[index] > expected + 1)) begin
        wrong++;
        detail = $sformatf("%s: %0d rising edges, %0d off its reference clock, expected %0d", watched_name(index),
                           watched_edges[index], watched_wrong[index], expected);
      end
    end
    check(name, wrong == 0, wrong == 0 ? $sformatf("%0d clock nets, %0d test_clk edges", WATCHED, test_edges) : detail);
  endtask

  task automatic case_shift_clocks();
    int scan_high;
    setup(222.222);

    // FUNC, IDLE
    watch_clocks("func_idle", 100000.0, 1'b0, 1'b1);

    // SHIFT
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    wait_cycles(4);
    test_mode = 1'b1;
    scan_en = 1'b1;
    wait_cycles(4);
    core_rst_n = 1'b1;
    lane_rst_n = 4'hF;
    scan_high = 0;
    fork
      watch_clocks("shift", 200000.0, 1'b1, 1'b0);
      repeat (200) begin
        @(negedge free_test_clk);
        scan_high += scan_out != '0;
      end
    join
    check("scan_out_low", scan_high == 0, $sformatf("scan_out not all low in %0d of 200 test_clk cycles", scan_high));

    // FUNC AGAIN
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    #(16 * 5000.0);
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(16 * 712.0);
    core_rst_n = 1'b1;
    lane_rst_n = 4'hF;
    @(negedge core_clk);
    cfg_send({32'h2001_0000});
    slot_enable = '0;
    wait_cycles(40);
    watch_clocks("func_again", 100000.0, 1'b0, 1'b1);
    control(4);
    write(TRACKER, {tracker_word(222.222)});
    set_slots(8'h39, frame_values, type_masks);
    wait_cycles(60);
    begin
      expected_t expected[$];
      bytes_t    data;
      real       delay [4] = '{0.0, 300.0, 600.0, 150.0};
      data = frame_data(2, 40);
      split_packets(data, 1'b0, expected);
      clear_records();
      send_burst(data, 4, 222.222, delay);
      settle();
      judge_burst("burst_after", expected);
    end
  endtask

  // TRACKER WRITES MEETING A SEND
  // Every lane load is recorded with its value. A later write in each cycle of a send, and a write in each
  // cycle around a lane's lane_ready rising, must leave every lane on the last value written. Where a write
  // meets the hold register's load for a send, the old value goes and the new one follows, and where it meets
  // lane_ready rising in the same cycle, that lane gets one send with the new value.
  logic [31:0] load_value [4][$];
  real         load_time [4];

  task automatic load_watch(input int lane, input logic load, input logic [31:0] value);
    if (load === 1'b1) begin
      load_value[lane].push_back(value);
      load_time[lane] = $realtime;
    end
  endtask

  always @(posedge lane_clk0) load_watch(0, dut.u_lane0.u_settings.load, dut.u_lane0.set_data);
  always @(posedge lane_clk1) load_watch(1, dut.u_lane1.u_settings.load, dut.u_lane1.set_data);
  always @(posedge lane_clk2) load_watch(2, dut.u_lane2.u_settings.load, dut.u_lane2.set_data);
  always @(posedge lane_clk3) load_watch(3, dut.u_lane3.u_settings.load, dut.u_lane3.set_data);

  // Cycles in which a TRACKER write meets a hold register's load, or a lane's ready rising
  bit [3:0] write_meets_send;
  bit [3:0] write_meets_ready;

  always @(posedge core_clk) begin
    if (dut.u_config.write_tracker === 1'b1) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (dut.u_config.rst_n === 1'b1 && dut.u_config.pending[lane] === 1'b1 &&
            dut.u_config.ack_seen[lane] === dut.u_config.set_req[lane]) begin
          write_meets_send[lane] = 1'b1;
        end
        if (dut.u_config.ready_seen[lane] === 1'b1 && dut.u_config.ready_before[lane] === 1'b0) begin
          write_meets_ready[lane] = 1'b1;
        end
      end
    end
  end

  localparam logic [31:0] VALUE_A = {8'h90, 4'd3, 4'd6, 4'd2, 12'h5A0};
  localparam logic [31:0] VALUE_B = {8'hA8, 4'd4, 4'd7, 4'd3, 12'h480};
  localparam logic [31:0] VALUE_C = {8'hB0, 4'd2, 4'd5, 4'd1, 12'h6C0};

  task automatic case_tracker_collide();
    int wrong;
    int met_send;
    int met_ready;
    string detail;
    setup(222.222);
    wrong = 0;
    met_send = 0;
    detail = "";

    // Every idle lane loads a write within 11 core cycles of the write word's acceptance, with the lane clocks a
    // quarter cycle apart and drifting.
    begin
      real latest;
      latest = 0.0;
      for (int trial = 0; trial < 16; trial++) begin
        real accepted;
        write(TRACKER, {trial % 2 ? VALUE_A : VALUE_B});
        accepted = $realtime - CORE_PERIOD / 2.0;
        load_time = '{default: 0.0};
        wait_cycles(30);
        for (int lane = 0; lane < 4; lane++) begin
          real cycles;
          cycles = load_time[lane] > accepted ? (load_time[lane] - accepted) / CORE_PERIOD : 1.0e6;
          latest = cycles > latest ? cycles : latest;
        end
      end
      check("load_bound", latest <= 11.0, $sformatf("latest lane load %0.2f core cycles after the write word's acceptance, bound 11",
            latest));
    end

    // A, then B while A's handshake runs, then C in each cycle up to the end of B's
    for (int offset = 0; offset < 16; offset++) begin
      write(TRACKER, {32'hA036_2500});
      wait_cycles(40);
      for (int lane = 0; lane < 4; lane++) begin
        load_value[lane] = {};
      end
      write(TRACKER, {VALUE_A});
      wait_cycles(2);
      write(TRACKER, {VALUE_B});
      write_meets_send = '0;
      wait_cycles(offset);
      write(TRACKER, {VALUE_C});
      wait_cycles(40);
      for (int lane = 0; lane < 4; lane++) begin
        bit fits;
        int loads;
        loads = load_value[lane].size();
        fits = loads > 0 && load_value[lane][loads - 1] == VALUE_C;
        for (int index = 0; index < loads; index++) begin
          fits &= load_value[lane][index] == VALUE_A || load_value[lane][index] == VALUE_B ||
                  load_value[lane][index] == VALUE_C;
        end
        if (write_meets_send[lane]) begin
          met_send++;
          fits &= loads >= 2 && load_value[lane][loads - 2] != VALUE_C;
        end
        if (!fits || lane_settings(lane) !== clamped(VALUE_C)) begin
          wrong++;
          detail = $sformatf("offset %0d lane %0d: %0d loads, the last %08h, settings %08h%s", offset, lane, loads,
                             loads ? load_value[lane][loads - 1] : 32'h0, lane_settings(lane),
                             write_meets_send[lane] ? ", the write met a send" : "");
        end
      end
    end
    check("last_write", wrong == 0, wrong == 0 ? "every lane ends on the last of three writes at all 16 offsets" : detail);
    check("write_met_send", met_send > 0,
          $sformatf("%0d lane sends met by a write in the cycle of their hold load, each followed by a load of the new value",
                    met_send));

    // A write in each cycle around lane 1's lane_ready rising
    wrong = 0;
    met_ready = 0;
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] value;
      value = offset % 2 ? VALUE_A : VALUE_B;
      for (int lane = 0; lane < 4; lane++) begin
        load_value[lane] = {};
      end
      write_meets_ready = '0;
      lane_rst_n[1] = 1'b0;
      wait_cycles(17);
      lane_rst_n[1] = 1'b1;
      wait_cycles(offset);
      write(TRACKER, {value});
      wait_cycles(60);
      if (write_meets_ready[1]) begin
        met_ready++;
        if (load_value[1].size() != 1 || load_value[1][0] != value) begin
          wrong++;
          detail = $sformatf("offset %0d: the write met lane_ready rising and lane 1 loaded %0d times", offset,
                             load_value[1].size());
        end
      end
      if (lane_settings(1) !== clamped(value)) begin
        wrong++;
        detail = $sformatf("offset %0d: lane 1 holds %08h, expected %08h", offset, lane_settings(1), clamped(value));
      end
    end
    check("write_at_ready", wrong == 0 && met_ready > 0,
          wrong == 0 ? $sformatf("lane 1 ends on the written value in all 24 offsets; %0d writes met lane_ready rising, each with one load of the new value",
                                 met_ready) : detail);
  endtask

  // A CONFIGURATION PACKET CUT BY A CORE RESET
  // A write of CONTROL, TRACKER and DESKEW, then the slots, is cut by a core reset after each of its words in
  // turn. The rest of the packet follows the reset and is dropped with its cfg_last. Every register then reads
  // its reset value, and the next packet is taken.
  task automatic case_config_reset();
    logic [31:0] words[$];
    int wrong;
    string detail;
    reset_all();
    words = {32'h1003_0001, 32'h0000_0011, VALUE_A, 32'h0040_0050};
    wrong = 0;
    detail = "";
    for (int cut = 1; cut <= words.size(); cut++) begin
      logic [31:0] rest[$];
      logic [31:0] value;
      logic [31:0] expected [4] = '{32'h0000_0002, TRACKER_RESET, DESKEW_RESET, 32'h0};
      logic [7:0]  addresses [4] = '{CONTROL, TRACKER, DESKEW, SLOT_ENABLE};
      cfg_send(words[0:cut - 1], 1'b0);
      core_rst_n = 1'b0;
      #(16 * 712.0);
      core_rst_n = 1'b1;
      @(negedge core_clk);
      rest = cut < words.size() ? words[cut:words.size() - 1] : {32'h2001_0000};
      cfg_send(rest);
      foreach (addresses[index]) begin
        read(addresses[index], value);
        if (value !== expected[index]) begin
          wrong++;
          detail = $sformatf("cut after word %0d: register %02h reads %08h, expected %08h", cut, addresses[index],
                             value, expected[index]);
        end
      end
    end
    check("registers_reset", wrong == 0, wrong == 0 ? "each cut leaves every register at its reset value" : detail);
    write(CONTROL, {32'h0000_0011});
    expect_counter("next_packet", CONTROL, 32'h0000_0011);
  endtask

  // COUNTER CLEAR AND READS DURING TRAFFIC
  // A model of PACKETS and TRIGGERS follows the register file's event pulses and its clear. A clear in the
  // cycle of an event wins, and a read beat shows the value of the cycle in which it is formed, before that
  // cycle's event.
  int          model_count [2] = '{0, 0};
  logic [31:0] formed_value[$];
  int          clear_meets_event = 0;
  int          beat_meets_event = 0;

  always @(posedge core_clk) begin
    logic [1:0] pulse;
    pulse = {dut.u_config.event_pulse[6] === 1'b1, dut.u_config.event_pulse[5] === 1'b1};
    if (dut.u_config.beat_load === 1'b1 && (dut.u_config.address == PACKETS || dut.u_config.address == TRIGGERS)) begin
      int which;
      which = dut.u_config.address == PACKETS ? 0 : 1;
      formed_value.push_back(32'(model_count[which]));
      beat_meets_event += pulse[which];
    end
    if (dut.u_config.rst_n !== 1'b1) begin
      model_count = '{0, 0};
    end else if (dut.u_config.clear_counters === 1'b1) begin
      clear_meets_event += pulse != 2'b00;
      model_count = '{0, 0};
    end else begin
      for (int which = 0; which < 2; which++) begin
        if (pulse[which] && model_count[which] != 16'hFFFF) begin
          model_count[which]++;
        end
      end
    end
  end

  task automatic case_counter_timing();
    logic [31:0] values [8] = '{32'h01, 32'h02, 32'h03, 32'h08, 32'h0, 32'h0, 32'h0, 32'h0};
    int wrong;
    int reads;
    string detail;
    reset_all();
    control(4);
    write(TRACKER, {tracker_word(178.571)});
    set_slots(8'h0F, values, type_masks);
    wait_cycles(60);
    wrong = 0;
    reads = 0;
    detail = "";
    for (int burst = 0; burst < 3; burst++) begin
      bytes_t data;
      real    delay [4] = '{0.0, 100.0, 200.0, 50.0};
      data = {};
      repeat (600) begin
        data = {data, csi_short()};
      end
      clear_records();
      formed_value = {};
      status_value = {};
      send_burst(data, 4, 178.571, delay);
      while (!lanes_idle()) begin
        cfg_send({32'h2001_0000 | PACKETS});
        cfg_send({32'h2001_0000 | TRIGGERS});
        wait_cycles(draw() % 4);
        if (draw() % 4 == 0) begin
          write(CONTROL, {32'h0000_0102});
        end
      end
      settle();
      reads += status_value.size();
      if (status_value.size() != formed_value.size()) begin
        wrong++;
        detail = $sformatf("%0d counter beats out, %0d formed", status_value.size(), formed_value.size());
      end
      foreach (status_value[index]) begin
        if (index < formed_value.size() && status_value[index] !== formed_value[index]) begin
          wrong++;
          detail = $sformatf("beat %0d of burst %0d reads %08h, the counter held %08h in the cycle it was formed",
                             index, burst, status_value[index], formed_value[index]);
        end
      end
    end
    check("read_values", wrong == 0, wrong == 0 ? $sformatf("%0d counter reads during traffic, each the value of its forming cycle", reads) : detail);
    check("read_meets_event", beat_meets_event > 0, $sformatf("%0d beats formed in the cycle of a counted event",
          beat_meets_event));
    check("clear_meets_event", clear_meets_event > 0, $sformatf("%0d clears in the cycle of a counted event",
          clear_meets_event));
  endtask

  // AN LP EXIT WHILE A LOAD IS PENDING
  // TRACKER is written for 1.5 Gb/s as a burst at 4.5 Gb/s starts, a cycle later at every trial. Where every
  // lane still has the request open at its LP exit, the burst must run on the old settings, and the load must
  // follow the burst's end. The next burst at 1.5 Gb/s then decodes.
  bit [3:0] pending_at_exit;
  bit [3:0] loaded_in_burst;
  bit [3:0] lane_in_burst;

  task automatic exit_watch(input int lane, input logic open, input logic request, input logic acknowledge,
                            input logic load);
    if (open === 1'b1 && !lane_in_burst[lane]) begin
      lane_in_burst[lane] = 1'b1;
      pending_at_exit[lane] = request !== acknowledge;
    end else if (open === 1'b0) begin
      lane_in_burst[lane] = 1'b0;
    end
    if (load === 1'b1 && lane_in_burst[lane]) begin
      loaded_in_burst[lane] = 1'b1;
    end
  endtask

  always @(posedge lane_clk0) #1 exit_watch(0, dut.u_lane0.burst_open, dut.u_lane0.u_settings.request_seen,
                                            dut.u_lane0.u_settings.acknowledge, dut.u_lane0.u_settings.load);
  always @(posedge lane_clk1) #1 exit_watch(1, dut.u_lane1.burst_open, dut.u_lane1.u_settings.request_seen,
                                            dut.u_lane1.u_settings.acknowledge, dut.u_lane1.u_settings.load);
  always @(posedge lane_clk2) #1 exit_watch(2, dut.u_lane2.burst_open, dut.u_lane2.u_settings.request_seen,
                                            dut.u_lane2.u_settings.acknowledge, dut.u_lane2.u_settings.load);
  always @(posedge lane_clk3) #1 exit_watch(3, dut.u_lane3.burst_open, dut.u_lane3.u_settings.request_seen,
                                            dut.u_lane3.u_settings.acknowledge, dut.u_lane3.u_settings.load);

  task automatic case_lp_exit_pending();
    int held;
    int wrong;
    string detail;
    real delay [4] = '{default: 0.0};
    setup(222.222);
    held = 0;
    wrong = 0;
    detail = "";
    for (int offset = 0; offset < 12; offset++) begin
      expected_t expected[$];
      bytes_t    data;
      data = frame_data(1, 24);
      split_packets(data, 1'b0, expected);
      pending_at_exit = '0;
      loaded_in_burst = '0;
      clear_records();
      send_burst(data, 4, 222.222, delay, '{default: 0}, 4'hF, 40000.0, 120000.0, 70000.0, 4300.0);
      wait_cycles(offset);
      write(TRACKER, {tracker_word(666.667)});
      settle();
      if (pending_at_exit == 4'hF) begin
        held++;
        if (received.size() != expected.size() || loaded_in_burst != 0) begin
          wrong++;
          detail = $sformatf("offset %0d: %0d packets of %0d, loads inside the burst on lanes %04b", offset,
                             received.size(), expected.size(), loaded_in_burst);
        end
      end
      note($sformatf("offset %0d: request open at the LP exit on lanes %04b, %0d packets of %0d", offset,
                     pending_at_exit, received.size(), expected.size()));

      // The load follows, and a burst at the new rate decodes.
      begin
        expected_t slow[$];
        data = frame_data(1, 8);
        split_packets(data, 1'b0, slow);
        clear_records();
        send_burst(data, 4, 666.667, delay);
        settle();
        if (received.size() != slow.size()) begin
          wrong++;
          detail = $sformatf("offset %0d: %0d packets of %0d at 1.5 Gb/s after the burst", offset, received.size(),
                             slow.size());
        end
      end
      write(TRACKER, {tracker_word(222.222)});
      wait_cycles(40);
    end
    check("old_settings", wrong == 0 && held > 0,
          wrong == 0 ? $sformatf("%0d bursts opened with the load pending on every lane ran whole on the old settings and loaded after their end", held) : detail);
  endtask

  // CONFIGURATION WORDS WAITING BEHIND A READ
  // With the output held, a read of eight registers keeps the decoder busy, and a SLOT_ENABLE write that follows
  // waits in the two-word input buffer. Released, the write must commit soon after the read's last status beat
  // leaves. Held again, a core reset while the write waits must leave every register at its reset value, and the
  // packets after the reset's dropped one are taken.
  longint commit_cycle = 0;
  longint last_status_cycle = 0;

  always @(posedge core_clk) begin
    if (dut.u_config.commit === 1'b1) begin
      commit_cycle = core_cycles;
    end
    if (out_valid === 1'b1 && out_ready === 1'b1 && out_status === 1'b1) begin
      last_status_cycle = core_cycles;
    end
  end

  task automatic case_config_behind_read();
    logic [31:0] value;
    int waiting;
    reset_all();

    // Committed behind the read
    ready_share = 0;
    status_value = {};
    cfg_send({32'h2008_0020});
    cfg_send({32'h1001_0008, 32'h0000_005A});
    waiting = 0;
    repeat (20) begin
      @(negedge core_clk);
      waiting += cfg_ready === 1'b0;
    end
    check("buffer_full", waiting == 20, $sformatf("cfg_ready low in %0d of 20 cycles with the write behind the held read",
          waiting));
    commit_cycle = 0;
    ready_share = 256;
    wait_cycles(40);
    check("commit_after_read", status_value.size() == 8 && commit_cycle > last_status_cycle &&
          commit_cycle <= last_status_cycle + 4,
          $sformatf("%0d status beats, the write committed %0d cycles after the last one", status_value.size(),
                    commit_cycle - last_status_cycle));
    expect_counter("slot_enable_written", SLOT_ENABLE, 32'h5A);

    // Core reset while the write's first two words wait in the buffer. Its last two words follow the reset and
    // are dropped with its cfg_last.
    ready_share = 0;
    cfg_send({32'h2008_0020});
    fork
      cfg_send({32'h1003_0001, 32'h0000_0011, VALUE_A, 32'h0040_0050});
      begin
        wait_cycles(10);
        core_rst_n = 1'b0;
        #(16 * 712.0);
        core_rst_n = 1'b1;
        ready_share = 256;
      end
    join
    begin
      logic [31:0] expected [4] = '{32'h0000_0002, TRACKER_RESET, DESKEW_RESET, 32'h0};
      logic [7:0]  addresses [4] = '{CONTROL, TRACKER, DESKEW, SLOT_ENABLE};
      foreach (addresses[index]) begin
        expect_counter($sformatf("reset_%02h", addresses[index]), addresses[index], expected[index]);
      end
    end
  endtask

  // TIMEBASE SET AHEAD
  // The timebase is set near a wrap while the lanes are idle, with its segment flags, so that it counts on from
  // there as if it had counted all the way. The lanes' tags follow within a few lane cycles.
  logic [43:0] timebase_value;
  logic        timebase_low;
  logic        timebase_middle;
  logic        timebase_high;
  longint      arrival_lead = 0;           // timebase steps from the set to lane 0's SOT word
  logic [31:0] lane0_time_word;            // timebase above bit 11 in lane 0's time word

  always @(posedge core_clk) begin
    if (dut.u_stream.u_fifo0.time_write === 1'b1) begin
      lane0_time_word = dut.u_stream.u_fifo0.time_word[63:32];
    end
  end

  task automatic set_timebase(input logic [43:0] value);
    @(negedge core_clk);
    timebase_value  = value;
    timebase_low    = &value[11:0];
    timebase_middle = &value[23:12];
    timebase_high   = &value[35:24];
    force dut.u_timebase.count = timebase_value;
    force dut.u_timebase.low_ones = timebase_low;
    force dut.u_timebase.middle_ones = timebase_middle;
    force dut.u_timebase.high_ones = timebase_high;
    @(negedge core_clk);
    release dut.u_timebase.count;
    release dut.u_timebase.low_ones;
    release dut.u_timebase.middle_ones;
    release dut.u_timebase.high_ones;
  endtask

  // Sends a burst and sets the timebase 20 cycles later, so that lane 0's SOT word reaches the top at the
  // given count. The first burst of a case measures the lead.
  task automatic placed_burst(input bytes_t data, input real ui, input real delay [4], input logic [43:0] arrival,
                              input bit measure = 1'b0);
    @(negedge core_clk);
    clear_records();
    send_burst(data, 4, ui, delay);
    wait_cycles(19);
    set_timebase(arrival - 44'(arrival_lead));
    settle();
    if (measure) begin
      arrival_lead = longint'(sot_time_count[0] - arrival);
    end
  endtask

  function automatic string placement(input int offset);
    return offset < 0 ? $sformatf("before%0d", -offset) : $sformatf("after%0d", offset);
  endfunction

  // The 48-bit time of a tag seen at a given timebase count: the latest time at or before the count with those
  // low 24 bits.
  function automatic logic [47:0] time_of(input logic [23:0] tag, input logic [43:0] count);
    logic [47:0] now;
    logic [23:0] behind;
    now = {count, 4'd0};
    behind = now[23:0] - tag;
    return now - {24'd0, behind};
  endfunction

  // DESKEW ACROSS THE LANE TAG'S WRAP
  // The trigger path compares SOT tags as signed 24-bit differences and the stream path as 48-bit times. With
  // the 24-bit tag's wrap placed among one burst's SOT words, a burst inside the window must be kept by both
  // paths with its marks, and one outside it dropped by both and counted once.
  task automatic case_deskew_tag_wrap();
    int          skews[$] = '{200, 240};
    logic [43:0] wrap;
    int          straddled_kept;
    int          straddled_dropped;
    int          errors_before;
    logic [31:0] value;
    setup(222.222);
    write(DESKEW, {{8'd0, 8'd32, 4'd0, 12'd224}});
    wait_cycles(40);
    wrap = 44'h0_0050_0000;
    straddled_kept = 0;
    straddled_dropped = 0;
    begin
      real       even [4] = '{default: 0.5 * SAMPLE};
      expected_t expected[$];
      bytes_t    data;
      data = frame_data(1, 16);
      split_packets(data, 1'b0, expected);
      placed_burst(data, 222.222, even, wrap - 44'd4000, 1'b1);
      note($sformatf("lead from the set to lane 0's SOT word: %0d cycles", arrival_lead));
      judge_burst("calibration", expected);
    end
    read(DESKEW_ERRORS, value);
    errors_before = int'(value);
    foreach (skews[index]) begin
      for (int offset = -8; offset <= 24; offset += 4) begin
        expected_t expected[$];
        bytes_t    data;
        real       delay [4];
        int        spread;
        bit        kept;
        bit        straddled;
        string     label;
        data = frame_data(2, 24);
        split_packets(data, 1'b0, expected);
        for (int lane = 0; lane < 4; lane++) begin
          delay[lane] = 0.5 * SAMPLE + spread_delay(lane, skews[index] * SAMPLE);
        end
        wrap += 44'h0_0010_0000;
        placed_burst(data, 222.222, delay, wrap + 44'(offset));
        spread = measured_spread();
        kept = spread <= 224;
        straddled = 1'b0;
        for (int lane = 1; lane < 4; lane++) begin
          straddled |= sot_tag[lane] < sot_tag[0];
        end
        label = $sformatf("skew%0d_%s", skews[index], placement(offset));
        note($sformatf("skew %0d samples, lane 0's SOT word at %0d cycles from the wrap: tags %06h %06h %06h %06h, spread %0d, %0s",
                       skews[index], offset, sot_tag[0], sot_tag[1], sot_tag[2], sot_tag[3], spread,
                       straddled ? "across the wrap" : "one side"));
        if (sot_count[0] != 1 || sot_count[1] != 1 || sot_count[2] != 1 || sot_count[3] != 1) begin
          check({label, "_sot"}, 1'b0, "every lane must give one SOT word");
          continue;
        end
        read(DESKEW_ERRORS, value);
        if (kept) begin
          judge_burst(label, expected);
          check({label, "_count"}, int'(value) == errors_before, $sformatf("DESKEW_ERRORS %0d, expected %0d",
                value, errors_before));
          straddled_kept += straddled;
        end else begin
          check({label, "_dropped"}, received.size() == 0 && triggers.size() == 0,
                $sformatf("%0d packets and %0d triggers of a burst outside the window, expected none",
                          received.size(), triggers.size()));
          check({label, "_count"}, int'(value) == errors_before + 1, $sformatf("DESKEW_ERRORS %0d, expected %0d",
                value, errors_before + 1));
          straddled_dropped += straddled;
        end
        errors_before = int'(value);
      end
    end
    check("wrap_reached", straddled_kept > 0 && straddled_dropped > 0,
          $sformatf("%0d bursts kept and %0d dropped with their SOT tags across the wrap", straddled_kept,
                    straddled_dropped));
  endtask

  // SOT TIME EXTENSION
  // The stream path extends lane 0's SOT tag to 48 bits from the time word, which holds the timebase above bit
  // 11 as the SOT word enters the store. The SOT word is placed around a step of that part (2^16 samples), the
  // tag's wrap (2^24 samples) and the timebase's own wrap, so that the time word can be taken past the tag's
  // step. Every packet's out_tag and trig_tag must be its 48-bit time.
  task automatic time_sweep(input string name, input logic [43:0] step);
    int wrong_first;
    int wrong_later;
    int crossed;
    string first_detail;
    string later_detail;
    wrong_first = 0;
    wrong_later = 0;
    crossed = 0;
    first_detail = "";
    later_detail = "";
    for (int offset = -8; offset <= 24; offset += 2) begin
      expected_t   expected[$];
      bytes_t      data;
      real         even [4] = '{default: 0.5 * SAMPLE};
      logic [47:0] first_time;
      data = frame_data(3, 60);
      split_packets(data, 1'b0, expected);
      placed_burst(data, 222.222, even, step + 44'(offset));
      first_time = time_of(sot_tag[0], sot_time_count[0]);
      crossed += first_time[47:16] != {lane0_time_word[31:0]};
      note($sformatf("%s, SOT word at %0d cycles from the step: tag %06h, time word %08h, %0d packets, first out_tag %012h",
                     name, offset, sot_tag[0], lane0_time_word, received.size(),
                     received.size() == 0 ? 48'd0 : received[0].tag));
      judge_burst($sformatf("%s_%s", name, placement(offset)), expected);
      if (received.size() == 0 || received[0].tag !== first_time) begin
        if (wrong_first == 0) begin
          first_detail = $sformatf(", SOT word at %0d cycles from the step: tag %06h, time word %08h, out_tag %012h, expected %012h",
                                   offset, sot_tag[0], lane0_time_word,
                                   received.size() == 0 ? 48'd0 : received[0].tag, first_time);
        end
        wrong_first++;
      end
      foreach (received[index]) begin
        logic [47:0] age;
        age = {received[index].time_count, 4'd0} - received[index].tag;
        if (age >= 48'h10_0000) begin
          if (wrong_later == 0) begin
            later_detail = $sformatf(", packet %0d with the SOT word at %0d cycles from the step: out_tag %012h at time %012h",
                                     index, offset, received[index].tag, {received[index].time_count, 4'd0});
          end
          wrong_later++;
        end
      end
    end
    note($sformatf("%s: %0d of 17 bursts with the time word taken past the SOT tag's 2^16-sample step", name,
                   crossed));
    check({name, "_first_tags"}, wrong_first == 0,
          $sformatf("%0d of 17 first packets with out_tag other than their SOT time%s", wrong_first, first_detail));
    check({name, "_packet_tags"}, wrong_later == 0,
          $sformatf("%0d packets with out_tag 2^20 samples or more before their first beat%s", wrong_later,
                    later_detail));
    check({name, "_reached"}, crossed > 0,
          $sformatf("%0d of 17 bursts with the time word taken past the SOT tag's step", crossed));
  endtask

  task automatic case_sot_time_extend();
    setup(222.222);
    begin
      real       even [4] = '{default: 0.5 * SAMPLE};
      expected_t expected[$];
      bytes_t    data;
      data = frame_data(1, 16);
      split_packets(data, 1'b0, expected);
      placed_burst(data, 222.222, even, 44'h0_0000_8000, 1'b1);
      note($sformatf("lead from the set to lane 0's SOT word: %0d cycles", arrival_lead));
      judge_burst("calibration", expected);
    end
    time_sweep("step16", 44'h0_0123_5000);
    time_sweep("wrap24", 44'h0_0240_0000);
    time_sweep("wrap48", 44'h0_0000_0000);
  endtask

  // SOT BYTES OF A BURST GIVEN UP BEFORE ITS FIRST GROUP
  // Lane 1 leads the others by 208 samples and its reset falls around its SOT word, so the trigger path can run the
  // burst with lane 1 not ready and give it up in its first running cycle. Every SOT byte at a head must leave with
  // the burst. An SOT byte left at lane 2 or 3 stays there as the lane's newest start until the longest wait (269
  // cycles) ends, and the rest of the burst queues behind it. The next burst follows at the short link timing of
  // two_sot_queue, so its SOT word reaches that queue within the wait, finds no room and is refused, and the next
  // burst then loses its triggers. Each trial sends one long packet of 16 to 44 payload bytes, so that the given-up
  // burst puts 11 to 18 entries into each lane queue, and the next burst must leave whole with its marks.
  int     sot_groups [4];
  int     burst_entries [4];          // entries of the first burst from its SOT byte on
  int     next_sot_items [4];
  longint next_sot_edge [4];
  longint give_up_edge = -1;
  logic [23:0] lane0_tags[$];

  task automatic count_group(input int lane, input logic valid, input logic start, input logic [2:0] items);
    if (valid !== 1'b1) begin
      return;
    end
    if (start === 1'b1) begin
      sot_groups[lane]++;
      if (sot_groups[lane] == 2) begin
        next_sot_items[lane] = int'(items);
        next_sot_edge[lane] = core_cycles;
      end
    end
    if (sot_groups[lane] == 1) begin
      burst_entries[lane] += int'(items);
    end
  endtask

  always @(posedge core_clk) begin
    if (dut.u_trigger.u_align.finish === 1'b1 && dut.u_trigger.u_align.first_group === 1'b1 &&
        (dut.u_trigger.head_valid[3:2] & ~dut.u_trigger.head_end[3:2]) === 2'b11 && give_up_edge < 0) begin
      give_up_edge = core_cycles;
    end
    count_group(2, dut.u_trigger.g_lane_bytes[2].u_lane_bytes.group_valid,
                dut.u_trigger.g_lane_bytes[2].u_lane_bytes.group_start,
                dut.u_trigger.g_lane_bytes[2].u_lane_bytes.item_count);
    count_group(3, dut.u_trigger.g_lane_bytes[3].u_lane_bytes.group_valid,
                dut.u_trigger.g_lane_bytes[3].u_lane_bytes.group_start,
                dut.u_trigger.g_lane_bytes[3].u_lane_bytes.item_count);
    if (dut.word_valid[0] === 1'b1 && dut.word_data[0][25] === 1'b1) begin
      lane0_tags.push_back(dut.word_data[0][23:0]);
    end
  end

  // Keeps the packets and triggers from the given tag on.
  function automatic void keep_from(input logic [23:0] tag);
    received_t kept[$];
    trigger_t  fired[$];
    foreach (received[index]) begin
      if ($signed(received[index].tag[23:0] - tag) >= 0) begin
        kept.push_back(received[index]);
      end
    end
    foreach (triggers[index]) begin
      if ($signed(triggers[index].tag[23:0] - tag) >= 0) begin
        fired.push_back(triggers[index]);
      end
    end
    received = kept;
    triggers = fired;
  endfunction

  task automatic case_given_up_sot();
    real       lead [4] = '{208.0 * SAMPLE, 0.0, 208.0 * SAMPLE, 208.0 * SAMPLE};
    real       even [4] = '{default: 0.0};
    int        trials;
    int        reached;
    int        given_up;
    int        fullest;
    reset_all();
    control(4);
    write(TRACKER, {tracker_word(222.222, 8)});
    set_slots(8'h39, frame_values, type_masks);
    // The longest wait, 224 samples and 255 cycles more
    write(DESKEW, {32'h00FF_00E0});
    wait_cycles(60);
    trials = 0;
    reached = 0;
    given_up = 0;
    fullest = 0;
    for (int length = 16; length <= 44; length += 4) begin
      for (int step = 24; step <= 68; step += 4) begin
        bytes_t      data;
        expected_t   expected[$];
        string       label;
        bit          filled;
        label = $sformatf("length%0d_step%0d", length, step);
        u_lane0.rewind();
        u_lane1.rewind();
        u_lane2.rewind();
        u_lane3.rewind();
        burst_number = 0;
        clear_records();
        sot_groups = '{default: 0};
        burst_entries = '{default: 0};
        next_sot_items = '{default: 0};
        next_sot_edge = '{default: -1};
        give_up_edge = -1;
        lane0_tags = {};

        // The burst to give up, and the next one queued behind it at the short timing
        send_burst(csi_long(length), 4, 222.222, lead, '{default: 0}, 4'hF, 10000.0, 20000.0, 6000.0, 10000.0);
        data = frame_data(1, 16);
        split_packets(data, 1'b0, expected);
        send_burst(data, 4, 222.222, even, '{default: 0}, 4'hF, 10000.0, 20000.0, 6000.0, 10000.0);
        wait_stream_start(1);
        #(step * 711.0 / 4.0);
        lane_rst_n[1] = 1'b0;
        #(16 * 712.0);
        lane_rst_n[1] = 1'b1;
        settle();

        filled = 1'b0;
        for (int lane = 2; lane < 4; lane++) begin
          if (give_up_edge >= 0 && next_sot_edge[lane] >= 0 && next_sot_edge[lane] - give_up_edge < 269 &&
              burst_entries[lane] <= 16 && burst_entries[lane] + next_sot_items[lane] > 16) begin
            filled = 1'b1;
          end
          if (give_up_edge >= 0 && burst_entries[lane] > fullest) begin
            fullest = burst_entries[lane];
          end
        end
        trials++;
        given_up += give_up_edge >= 0;
        reached += filled;
        if (give_up_edge >= 0) begin
          note($sformatf("%s: given up before its first group, lanes 2 and 3 took %0d and %0d entries of it, next SOT groups of %0d and %0d items %0d and %0d cycles later",
                         label, burst_entries[2], burst_entries[3], next_sot_items[2], next_sot_items[3],
                         next_sot_edge[2] - give_up_edge, next_sot_edge[3] - give_up_edge));
        end else begin
          note($sformatf("%s: not given up before its first group", label));
        end
        if (lane0_tags.size() < 2) begin
          check({label, "_next_sot"}, 1'b0, $sformatf("%0d SOT words of lane 0 at the top, expected 2", lane0_tags.size()));
        end else begin
          keep_from(lane0_tags[1]);
          judge_burst({label, "_next"}, expected);
        end
      end
    end
    check("reached", reached > 0,
          $sformatf("%0d of %0d trials given up before the first group, %0d in which the next SOT group would overflow lane 2 or 3's queue within the wait (most entries %0d)",
                    given_up, trials, reached, fullest));
  endtask

  // GATED TRACKERS
  // Each event meets a partition whose losers are gated: a lane reset and a core reset after the choice and in LP
  // after the burst, bursts that end near the sync, bursts whose sync is missed on one lane or on all four, a
  // TRACKER write to another rate after the choice, and shift and capture after the choice. The state of each
  // lane's gates is read as the event comes, and a trial counts as reaching its event only with a loser gated. The
  // next burst must leave whole with its marks. In shift every tracker clock must follow test_clk, and in capture
  // each gate must follow its enable.
  logic [9:0] gate_state [4];
  int         gated_loads [4] = '{default: 0};
  int         stops_before_choice = 0;
  int         stops_after_choice = 0;
  int         aborted_bursts = 0;
  int         no_sync_bursts = 0;
  bit         acknowledge_was [4];
  logic [9:0] gates_was [4];              // as the lane's last edge left them

  always @(posedge core_clk) begin
    gate_state[0] = dut.u_lane0.tracker_clock_on;
    gate_state[1] = dut.u_lane1.tracker_clock_on;
    gate_state[2] = dut.u_lane2.tracker_clock_on;
    gate_state[3] = dut.u_lane3.tracker_clock_on;
  end

  // Settings loads while a loser is gated. Each is seen at the lane's edge after the load, and the gates are those
  // before it.
  always @(posedge lane_clk0) begin
    if (dut.u_lane0.u_settings.acknowledge !== acknowledge_was[0] && gates_was[0] !== '1) begin
      gated_loads[0]++;
    end
    acknowledge_was[0] = dut.u_lane0.u_settings.acknowledge;
    gates_was[0] = dut.u_lane0.tracker_clock_on;
  end
  always @(posedge lane_clk1) begin
    if (dut.u_lane1.u_settings.acknowledge !== acknowledge_was[1] && gates_was[1] !== '1) begin
      gated_loads[1]++;
    end
    acknowledge_was[1] = dut.u_lane1.u_settings.acknowledge;
    gates_was[1] = dut.u_lane1.tracker_clock_on;
  end
  always @(posedge lane_clk2) begin
    if (dut.u_lane2.u_settings.acknowledge !== acknowledge_was[2] && gates_was[2] !== '1) begin
      gated_loads[2]++;
    end
    acknowledge_was[2] = dut.u_lane2.u_settings.acknowledge;
    gates_was[2] = dut.u_lane2.tracker_clock_on;
  end
  always @(posedge lane_clk3) begin
    if (dut.u_lane3.u_settings.acknowledge !== acknowledge_was[3] && gates_was[3] !== '1) begin
      gated_loads[3]++;
    end
    acknowledge_was[3] = dut.u_lane3.u_settings.acknowledge;
    gates_was[3] = dut.u_lane3.tracker_clock_on;
  end

  // Where lane 0's burst stop meets its winner selection, and the cycle of the first found flag that the winner
  // selection sees against the first cycle with track low (s), both as the bench sees them at the lane's edges
  longint lane0_cycle = 0;
  longint track_fell = -1;
  longint first_found = -1;
  bit     track_was = 1'b0;

  always @(posedge lane_clk0) begin
    lane0_cycle++;
    if (dut.u_lane0.track === 1'b1 && !track_was) begin
      first_found = -1;
      track_fell = -1;
    end
    if (first_found < 0 && (|dut.u_lane0.u_winner.found) === 1'b1) begin
      first_found = lane0_cycle;
    end
    if (dut.u_lane0.track !== 1'b1 && track_was) begin
      track_fell = lane0_cycle;
    end
    track_was = dut.u_lane0.track === 1'b1;
  end

  always @(posedge lane_clk0) begin
    if (dut.u_lane0.u_winner.delayed_stop === 1'b1) begin
      if (dut.u_lane0.u_winner.state == 2'd1 || dut.u_lane0.u_winner.state == 2'd2) begin
        stops_before_choice++;
      end else if (dut.u_lane0.u_winner.state == 2'd3) begin
        stops_after_choice++;
      end
    end
    if (dut.u_lane0.u_winner.burst_no_sync === 1'b1) begin
      no_sync_bursts++;
    end
    if (dut.u_lane0.u_winner.stream_abort === 1'b1) begin
      aborted_bursts++;
    end
  end

  function automatic bit losers_gated(input logic [3:0] lanes);
    bit gated;
    gated = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        gated &= gate_state[lane] !== '1 && !$isunknown(gate_state[lane]);
      end
    end
    return gated;
  endfunction

  task automatic wait_burst_end(input int lane);
    case (lane)
      0: @(negedge dut.u_lane0.burst_open);
      1: @(negedge dut.u_lane1.burst_open);
      2: @(negedge dut.u_lane2.burst_open);
      default: @(negedge dut.u_lane3.burst_open);
    endcase
  endtask

  // A burst after the event, judged whole with its marks
  task automatic next_burst(input string label, input real ui = 222.222);
    expected_t expected[$];
    bytes_t    data;
    real       even [4] = '{default: 0.0};
    data = frame_data(2, 16);
    split_packets(data, 1'b0, expected);
    clear_records();
    send_burst(data, 4, ui, even);
    settle();
    judge_burst({label, "_next"}, expected);
  endtask

  task automatic configure(input real ui);
    control(4);
    write(TRACKER, {tracker_word(ui)});
    set_slots(8'h39, frame_values, type_masks);
    wait_cycles(60);
  endtask

  // Lane and core resets after the choice and in LP
  task automatic gated_resets();
    real even [4] = '{default: 0.0};
    int  reached;
    int  trials;
    reached = 0;
    trials = 0;
    for (int target = 0; target < 5; target++) begin
      for (int in_lp = 0; in_lp < 2; in_lp++) begin
        string label;
        bit    gated;
        logic [9:0] gates [4];
        label = $sformatf("%s_%s", target < 4 ? $sformatf("lane%0d_reset", target) : "core_reset",
                          in_lp ? "in_lp" : "after_choice");
        clear_records();
        send_burst(frame_data(2, 16), 4, 222.222, even);
        wait_stream_start(target % 4);
        if (in_lp) begin
          wait_burst_end(target % 4);
          wait_cycles(40);
        end else begin
          wait_cycles(8);
        end
        gated = losers_gated(target < 4 ? 4'b0001 << target : 4'hF);
        gates = gate_state;
        if (target < 4) begin
          lane_rst_n[target] = 1'b0;
          #(16 * 712.0);
          lane_rst_n[target] = 1'b1;
          wait_ready(4'b0001 << target, 1'b1);
          settle();
        end else begin
          settle();
          core_rst_n = 1'b0;
          #(16 * 712.0);
          core_rst_n = 1'b1;
          @(negedge core_clk);
          cfg_send({32'h2001_0000});
          wait_cycles(40);
          configure(222.222);
        end
        trials++;
        reached += gated;
        note($sformatf("%s: losers %s as the reset came (gates %b %b %b %b)", label,
                       gated ? "gated" : "not all gated", gates[0], gates[1], gates[2], gates[3]));
        next_burst(label);
      end
    end
    check("resets_reached", reached == trials,
          $sformatf("%0d of %0d resets came with the losers of the reset lanes gated", reached, trials));
  endtask

  // Bursts that end near the sync: no data and a trailer of 0 to 12 ns. The stop reaches the winner selection
  // behind the LP filter, so it comes after the choice, and a burst that ends within 7 cycles of its sync is
  // dropped there.
  task automatic gated_short_bursts();
    real even [4] = '{default: 0.0};
    int  stops_earlier;
    int  aborts_earlier;
    stops_earlier = stops_before_choice;
    aborts_earlier = aborted_bursts;
    for (int trail = 0; trail <= 24; trail++) begin
      string label;
      int    aborts;
      label = $sformatf("short_trail%0d", trail * 500);
      aborts = aborted_bursts;
      clear_records();
      send_burst({}, 4, 222.222, even, '{default: 0}, 4'hF, 60000.0, 120000.0, trail * 500.0);
      settle();
      if (first_found >= 0 && track_fell >= 0) begin
        int offset;
        offset = int'(first_found - track_fell);
        note($sformatf("%s: lane 0's burst %s, its first found flag %0d cycles after s", label,
                       aborted_bursts > aborts ? "dropped as too short" : "kept", offset));
      end else begin
        note($sformatf("%s: lane 0's burst %s, with no found flag", label,
                       aborted_bursts > aborts ? "dropped as too short" : "kept"));
      end
      next_burst(label);
    end
    note($sformatf("lane 0's stop met its winner selection before the choice in %0d bursts",
                   stops_before_choice - stops_earlier));
    check("short_reached", aborted_bursts > aborts_earlier,
          $sformatf("%0d of lane 0's short bursts dropped at the winner selection as too short",
                    aborted_bursts - aborts_earlier));
  endtask

  // Bursts whose sync is missed, with comparator noise at the return to LP-11, where a sync can be found in the noise
  // from s - 1 to s + 1. The winner selection then chooses by s + 5 and drops the burst as too short.
  task automatic gated_noise_syncs();
    real even [4] = '{default: 0.0};
    int  flags [4] = '{default: BAD_SYNC | NOISE_END};
    int  at_end;
    int  found_count;
    at_end = 0;
    found_count = 0;
    for (int trial = 0; trial < 48; trial++) begin
      string  label;
      bytes_t data;
      label = $sformatf("noise_end%0d", trial);
      do begin
        data = frame_data(1, 8);
      end while (holds_sync(data, 0, 4) || holds_sync(data, 1, 4) || holds_sync(data, 2, 4) || holds_sync(data, 3, 4));
      clear_records();
      send_burst(data, 4, 222.222, even, flags);
      settle();
      if (first_found >= 0 && track_fell >= 0) begin
        int offset;
        offset = int'(first_found - track_fell);
        found_count++;
        at_end += offset >= -1 && offset <= 1;
        note($sformatf("%s: lane 0 found a sync in the noise %0d cycles after s", label, offset));
      end
      next_burst(label);
    end
    check("sync_at_end_reached", at_end > 0,
          $sformatf("%0d of 48 bursts with lane 0's first found flag from s - 1 to s + 1, %0d with one at all", at_end,
                    found_count));
  endtask

  // Bursts whose sync is missed on one lane or on every lane
  task automatic gated_missed_sync();
    real even [4] = '{default: 0.0};
    int  syncs_earlier;
    syncs_earlier = no_sync_bursts;
    for (int lanes = 1; lanes <= 4; lanes += 3) begin
      int    flags [4] = '{default: 0};
      string label;
      label = $sformatf("missed_sync_lanes%0d", lanes);
      bytes_t data;
      bit     clean;
      for (int lane = 0; lane < lanes; lane++) begin
        flags[lane] = BAD_SYNC;
      end
      // The data must not hold the sync sequence on a lane that misses it.
      do begin
        data = frame_data(2, 16);
        clean = 1'b1;
        for (int lane = 0; lane < lanes; lane++) begin
          clean &= !holds_sync(data, lane, 4);
        end
      end while (!clean);
      clear_records();
      send_burst(data, 4, 222.222, even, flags);
      settle();
      next_burst(label);
    end
    check("missed_sync_reached", no_sync_bursts >= syncs_earlier + 2,
          $sformatf("%0d bursts of lane 0 ended without a sync", no_sync_bursts - syncs_earlier));
  endtask

  // A TRACKER write to another rate after the choice, loaded in LP with the losers gated, and back
  task automatic gated_settings_write();
    real rates [2] = '{285.714, 222.222};
    real even [4] = '{default: 0.0};
    int  loads_earlier [4];
    int  loads;
    loads_earlier = gated_loads;
    for (int index = 0; index < 2; index++) begin
      clear_records();
      send_burst(frame_data(2, 16), 4, rates[(index + 1) % 2], even);
      wait_stream_start(0);
      wait_cycles(8);
      write(TRACKER, {tracker_word(rates[index])});
      settle();
      next_burst($sformatf("write_ui%0d", int'(rates[index])), rates[index]);
    end
    loads = 0;
    for (int lane = 0; lane < 4; lane++) begin
      loads += gated_loads[lane] - loads_earlier[lane] >= 2;
    end
    check("write_reached", loads == 4, $sformatf("%0d of 4 lanes loaded both writes with a loser gated", loads));
  endtask

  // Shift and capture after the choice
  longint tracker_edges [4][10];
  longint shift_test_edges = 0;

  for (genvar k = 0; k < 10; k++) begin : g_tracker_edges
    always @(posedge dut.u_lane0.g_tracker[k].tracker_clock) tracker_edges[0][k]++;
    always @(posedge dut.u_lane1.g_tracker[k].tracker_clock) tracker_edges[1][k]++;
    always @(posedge dut.u_lane2.g_tracker[k].tracker_clock) tracker_edges[2][k]++;
    always @(posedge dut.u_lane3.g_tracker[k].tracker_clock) tracker_edges[3][k]++;
  end

  always @(posedge free_test_clk) begin
    shift_test_edges++;
  end

  task automatic gated_shift();
    real    even [4] = '{default: 0.0};
    longint edges_start [4][10];
    longint shift_test_start;
    int     wrong;
    int     gated_count;
    logic [9:0] enables [4];
    bit     gated;
    string  detail;
    clear_records();
    send_burst(frame_data(2, 16), 4, 222.222, even);
    wait_stream_start(0);
    wait_cycles(8);
    gated = losers_gated(4'hF);

    // Shift: every tracker clock follows test_clk.
    @(negedge free_test_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(negedge free_test_clk);
    edges_start = tracker_edges;
    shift_test_start = shift_test_edges;
    repeat (16) @(negedge free_test_clk);
    wrong = 0;
    detail = "";
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 10; k++) begin
        if (tracker_edges[lane][k] - edges_start[lane][k] != shift_test_edges - shift_test_start) begin
          if (wrong == 0) begin
            detail = $sformatf(", lane %0d tracker %0d with %0d", lane, k, tracker_edges[lane][k] - edges_start[lane][k]);
          end
          wrong++;
        end
      end
    end
    check("shift_clocks", gated && wrong == 0,
          $sformatf("losers %s before shift, %0d of 40 tracker clocks off the %0d test_clk edges%s",
                    gated ? "gated" : "not all gated", wrong, shift_test_edges - shift_test_start, detail));

    // Capture: each gate follows the enable that it held.
    enables = gate_state;
    scan_en = 1'b0;
    edges_start = tracker_edges;
    @(negedge free_test_clk);
    wrong = 0;
    gated_count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      enables[lane] = gate_state[lane];
      for (int k = 0; k < 10; k++) begin
        wrong += (tracker_edges[lane][k] - edges_start[lane][k]) != longint'(enables[lane][k]);
        gated_count += !enables[lane][k];
      end
    end
    check("capture_clocks", wrong == 0 && gated_count > 0,
          $sformatf("%0d of 40 tracker clocks against their enables in a capture cycle, %0d gates shut",
                    wrong, gated_count));
    scan_en = 1'b1;
    @(negedge free_test_clk);
    test_mode = 1'b0;
    scan_en = 1'b0;

    // Shift leaves every register arbitrary, so the block is reset and set up again.
    wait (lanes_idle());
    reset_all();
    configure(222.222);
    next_burst("after_shift");
  endtask

  task automatic case_gated_trackers();
    setup(222.222);
    gated_resets();
    gated_short_bursts();
    gated_noise_syncs();
    gated_missed_sync();
    gated_settings_write();
    gated_shift();
  endtask

  // SETTINGS LOAD AND LANE RESET
  // A write's settings take effect in the second lane cycle after the load, and a lane reset alone puts the
  // lane's settings back to their reset values while it lasts.
  longint settings_edges [4];
  longint settings_load_edge [4];
  longint settings_change_edge [4];
  logic [31:0] settings_seen [4];

  task automatic settings_watch(input int lane, input logic load);
    logic [31:0] value;
    settings_edges[lane]++;
    if (case_name != "settings_timing") begin
      return;
    end
    value = lane_settings(lane);
    if (value !== settings_seen[lane] && settings_change_edge[lane] < 0) begin
      settings_change_edge[lane] = settings_edges[lane];
    end
    settings_seen[lane] = value;
    if (load === 1'b1) begin
      settings_load_edge[lane] = settings_edges[lane];
      settings_change_edge[lane] = -1;
    end
  endtask

  always @(negedge lane_clk0) settings_watch(0, dut.u_lane0.u_settings.load);
  always @(negedge lane_clk1) settings_watch(1, dut.u_lane1.u_settings.load);
  always @(negedge lane_clk2) settings_watch(2, dut.u_lane2.u_settings.load);
  always @(negedge lane_clk3) settings_watch(3, dut.u_lane3.u_settings.load);

  task automatic case_settings_timing();
    int late;
    int wrong;
    string detail;
    reset_all();
    control(4);
    wait_cycles(60);

    // Load latency
    settings_load_edge = '{default: -1};
    write(TRACKER, {tracker_word(222.222, 8)});
    wait_cycles(60);
    late = 0;
    detail = "";
    for (int lane = 0; lane < 4; lane++) begin
      longint latency;
      latency = settings_change_edge[lane] - settings_load_edge[lane];
      detail = {detail, $sformatf(" lane %0d %0d", lane, latency)};
      late += settings_load_edge[lane] < 0 || latency != 2 || lane_settings(lane) !== tracker_word(222.222, 8);
    end
    check("load_latency", late == 0,
          $sformatf("lane cycles from the load to the new settings (2 expected):%s", detail));

    // Lane reset alone
    wrong = 0;
    detail = "";
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] in_reset;
      lane_rst_n[lane] = 1'b0;
      #(8 * 712.0);
      in_reset = lane_settings(lane);
      #(8 * 712.0);
      lane_rst_n[lane] = 1'b1;
      wait_cycles(60);
      detail = {detail, $sformatf(" lane %0d %08h", lane, in_reset)};
      wrong += in_reset !== TRACKER_RESET;
    end
    check("reset_values", wrong == 0,
          $sformatf("settings halfway through a lane reset (%08h expected):%s", TRACKER_RESET, detail));
    next_burst("after_resets");
  endtask

  // TRIGGER QUEUE MARKS
  // The aligner puts the start flag on the first byte of a burst only, and it reaches the tracker's queue with
  // the queue empty, so no valid entry but the oldest ever holds one. Each burst's bytes of lane 0 end in
  // exactly one end marker, whatever the byte count of the group that carries it. Neither changes an output,
  // so both are watched inside the trigger path.
  int marks_inside = 0;
  int marks_starts = 0;
  int marks_end_groups = 0;
  int marks_end_pops = 0;
  int marks_end_counts [5] = '{default: 0};
  int marks_waiting = 0;

  always @(posedge core_clk) begin
    if (case_name == "trigger_marks" && core_rst_n === 1'b1) begin
      if (((dut.u_trigger.u_tracker.entry_valid & dut.u_trigger.u_tracker.entry_start) >> 1) != 0) begin
        marks_inside++;
      end
      if (dut.u_trigger.u_tracker.push_valid === 1'b1 && dut.u_trigger.u_tracker.push_start === 1'b1) begin
        marks_starts++;
      end
      if (dut.u_trigger.u_lane_bytes0.accept === 1'b1 && dut.u_trigger.u_lane_bytes0.group_end === 1'b1) begin
        marks_end_groups++;
        marks_end_counts[dut.u_trigger.u_lane_bytes0.group_count > 4 ? 4 : dut.u_trigger.u_lane_bytes0.group_count]++;
      end
      if (dut.u_trigger.u_lane_bytes0.popped === 1'b1 && dut.u_trigger.u_lane_bytes0.head_end === 1'b1) begin
        marks_end_pops++;
      end
      marks_waiting += dut.u_trigger.g_lane_bytes[1].u_lane_bytes.start_waiting === 1'b1;
    end
  end

  task automatic case_trigger_marks();
    int bursts;
    int uneven;
    setup(222.222);
    bursts = 0;
    uneven = 0;
    for (int lanes = 1; lanes <= 4; lanes *= 2) begin
      control(lanes);
      wait_cycles(20);
      for (int length = 1; length <= 12; length++) begin
        expected_t expected[$];
        bytes_t    data;
        real       even [4] = '{default: 0.0};
        int        ends_before;
        ends_before = marks_end_pops;
        data = {csi_short(), csi_long(length), csi_long(2 * length + 1), csi_short()};
        split_packets(data, 1'b0, expected);
        clear_records();
        send_burst(data, lanes, 222.222, even, '{default: 0}, lane_mask(lanes));
        settle();
        judge_burst($sformatf("lanes%0d_length%0d", lanes, length), expected);
        uneven += marks_end_pops - ends_before != 1;
        bursts++;
      end
    end
    note($sformatf("%0d bursts, %0d start pushes, lane 0 end groups by byte count %0d %0d %0d %0d %0d, %0d cycles of a start waiting on lane 1",
                   bursts, marks_starts, marks_end_counts[0], marks_end_counts[1], marks_end_counts[2],
                   marks_end_counts[3], marks_end_counts[4], marks_waiting));
    check("start_at_head", marks_inside == 0 && marks_starts == bursts,
          $sformatf("%0d start pushes for %0d bursts, %0d cycles with a start flag behind the oldest entry",
                    marks_starts, bursts, marks_inside));
    check("one_end_each", uneven == 0 && marks_end_pops == bursts && marks_end_groups == bursts,
          $sformatf("%0d end markers left lane 0's queue for %0d end groups and %0d bursts, %0d bursts without exactly one",
                    marks_end_pops, marks_end_groups, bursts, uneven));
    check("end_counts_reached", marks_end_counts[2] > 0 && marks_end_counts[3] > 0,
          $sformatf("%0d end groups of 2 bytes and %0d of 3", marks_end_counts[2], marks_end_counts[3]));
  endtask

  // ELASTIC BUFFER FULL
  // The core clock stops for 400 ns in a four-lane burst, so each elastic buffer fills. Words that find it full
  // are dropped, and every word read is the next one written, so the stored words come out in order. The stop
  // also drops the burst's EOT word, which leaves the top's stream path in the burst, so the block is reset
  // before the next burst.
  logic [63:0] elastic_written [$];
  int elastic_refused = 0;
  int elastic_eot_refused = 0;
  int elastic_read = 0;
  int elastic_wrong = 0;
  string elastic_detail = "";

  always @(posedge lane_clk0) begin
    if (case_name == "elastic_full") begin
      if (dut.u_lane0.u_elastic.write === 1'b1) begin
        elastic_written.push_back(dut.u_lane0.u_elastic.write_word);
      end else if (dut.u_lane0.u_elastic.write_valid === 1'b1 && dut.u_lane0.u_elastic.full === 1'b1) begin
        elastic_refused++;
        elastic_eot_refused += dut.u_lane0.u_elastic.write_word[24] === 1'b1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (case_name == "elastic_full" && dut.u_lane0.u_elastic.word_valid === 1'b1) begin
      logic [63:0] expected_word;
      expected_word = elastic_written.size() > 0 ? elastic_written.pop_front() : 'x;
      elastic_read++;
      if (dut.u_lane0.u_elastic.word_data !== expected_word) begin
        if (elastic_wrong == 0) begin
          elastic_detail = $sformatf("word %0d read %016h, written %016h", elastic_read,
                                     dut.u_lane0.u_elastic.word_data, expected_word);
        end
        elastic_wrong++;
      end
    end
  end

  task automatic case_elastic_full();
    real even [4] = '{default: 0.0};
    setup(222.222);
    send_burst(frame_data(4, 64), 4, 222.222, even);
    wait_stream_start(0);
    wait_cycles(40);
    force core_clk = 1'b0;
    #400000.0;
    release core_clk;
    settle();
    note($sformatf("%0d words read, %0d refused while full (%0d EOT), %0d written and not read", elastic_read,
                   elastic_refused, elastic_eot_refused, elastic_written.size()));
    check("full_reached", elastic_refused > 0, $sformatf("%0d words found lane 0's buffer full", elastic_refused));
    check("words_in_order", elastic_wrong == 0 && elastic_read > 0 && elastic_written.size() == 0,
          elastic_wrong == 0 ? $sformatf("%0d words read as written", elastic_read) :
                               $sformatf("%0d words out of order, first %s", elastic_wrong, elastic_detail));
    setup(222.222);
    next_burst("after_reset");
  endtask

  // PACKETS BEFORE A CUT
  // A lane reset or an overflow stop ends a burst early. Every packet that lies wholly in the words stored before the
  // cut must leave whole and in order, the packet that the cut falls in must end with out_error, and nothing after
  // the cut may leave. What was stored is judged from the lane words at the partition outputs, counted only as far
  // as their bits match what the line carried.
  bit     stored_bits [4][$];              // each lane's bits from its SOT word on, first received first
  int     stored_word_end [4][$];          // bits up to and including each word
  longint stored_word_cycle [4][$];
  longint stored_sot_cycle [4] = '{default: -1};
  longint stored_fall_cycle [4] = '{default: -1};
  int     stored_bits_at_fall [4] = '{default: 0};
  bit     stored_ready_was [4] = '{default: 1'b0};

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (stored_ready_was[lane] && dut.lane_ready[lane] !== 1'b1 && stored_fall_cycle[lane] < 0) begin
        stored_fall_cycle[lane] = core_cycles;
        stored_bits_at_fall[lane] = stored_bits[lane].size();
      end
      stored_ready_was[lane] = dut.lane_ready[lane] === 1'b1;
      if (dut.word_valid[lane] === 1'b1) begin
        if (dut.word_data[lane][25] === 1'b1 && dut.word_data[lane][31:26] != 6'd0 && stored_sot_cycle[lane] < 0) begin
          stored_sot_cycle[lane] = core_cycles;
        end
        if (stored_sot_cycle[lane] >= 0) begin
          for (int position = 0; position < int'(dut.word_data[lane][31:26]); position++) begin
            stored_bits[lane].push_back(dut.word_data[lane][32 + position]);
          end
          stored_word_end[lane].push_back(stored_bits[lane].size());
          stored_word_cycle[lane].push_back(core_cycles);
        end
      end
    end
  end

  function automatic void clear_stored_records();
    for (int lane = 0; lane < 4; lane++) begin
      stored_bits[lane] = {};
      stored_word_end[lane] = {};
      stored_word_cycle[lane] = {};
    end
    stored_sot_cycle = '{default: -1};
    stored_fall_cycle = '{default: -1};
    stored_bits_at_fall = '{default: 0};
  endfunction

  function automatic real data_start(input int lane, input int burst);
    case (lane)
      0: return u_lane0.burst_data_start[burst];
      1: return u_lane1.burst_data_start[burst];
      2: return u_lane2.burst_data_start[burst];
      default: return u_lane3.burst_data_start[burst];
    endcase
  endfunction

  // Leading bits of the lane's words that match its share of a four-lane burst as the line carried it
  function automatic int line_match(input bytes_t data, input int lane);
    int bits;
    bits = 0;
    for (int index = lane; index < data.size(); index += 4) begin
      for (int position = 0; position < 8; position++) begin
        if (bits >= stored_bits[lane].size() || stored_bits[lane][bits] !== data[index][position]) begin
          return bits;
        end
        bits++;
      end
    end
    return bits;
  endfunction

  function automatic int share_bits(input bytes_t data, input int lane);
    return 8 * ((data.size() - lane + 3) / 4);
  endfunction

  // Whole bytes of the lane among its first bits, as far as they match the line
  function automatic int bytes_kept(input int bits, input int match);
    return (bits < match ? bits : match) / 8;
  endfunction

  // Byte i of the stream is on lane i mod 4, so the stream ends at the first byte that its lane did not keep.
  function automatic int stream_cut(input int kept [4], input int total);
    int cut;
    cut = total;
    for (int lane = 0; lane < 4; lane++) begin
      cut = 4 * kept[lane] + lane < cut ? 4 * kept[lane] + lane : cut;
    end
    return cut;
  endfunction

  function automatic bit prefix_of(input bytes_t part, input bytes_t whole);
    if (part.size() > whole.size()) begin
      return 1'b0;
    end
    foreach (part[index]) begin
      if (part[index] != whole[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The de-interleaver takes a byte a lane in lane order, and the specification leaves open whether it stops at the
  // last whole group of four before the cut (low) or at the cut itself (high). A packet ending between the two may
  // therefore leave whole or cut, and the packet of the cut may keep any length between the two.
  task automatic cut_verdict(input expected_t sent[$], input int low, input int high, output bit ok [3],
                             output string detail [3], output int whole);
    int position;
    int next;
    bit ended;
    ok = '{default: 1'b1};
    detail = '{default: ""};
    whole = 0;
    position = 0;
    while (whole < sent.size() && position + sent[whole].data.size() <= low) begin
      position += sent[whole].data.size();
      whole++;
    end

    // Packets wholly before the cut
    for (int index = 0; index < whole && ok[0]; index++) begin
      if (index >= received.size()) begin
        ok[0] = 1'b0;
        detail[0] = $sformatf("%0d packets left, %0d lie wholly before the cut at byte %0d", received.size(), whole,
                              low);
      end else if (received[index].data != sent[index].data || received[index].error) begin
        ok[0] = 1'b0;
        detail[0] = $sformatf("packet %0d: %0d bytes %s error %0b, sent %0d bytes %s, wholly before the cut at byte %0d",
                              index, received[index].data.size(), hex_of(received[index].data, 8),
                              received[index].error, sent[index].data.size(), hex_of(sent[index].data, 8), low);
      end
    end
    if (ok[0]) begin
      detail[0] = $sformatf("the %0d packets wholly before the cut at byte %0d left whole and in order", whole, low);
    end

    // The packet of the cut
    next = whole;
    ended = 1'b0;
    for (int index = whole; index < sent.size() && position < high && !ended; index++) begin
      int length;
      int shortest;
      int longest;
      bit present;
      length = sent[index].data.size();
      shortest = low > position ? low - position : 0;
      longest = high - position < length ? high - position : length - 1;
      present = next < received.size();
      if (present && !received[next].error && received[next].data == sent[index].data && position + length <= high) begin
        next++;
      end else if (present && received[next].error && prefix_of(received[next].data, sent[index].data) &&
                   received[next].data.size() >= (shortest > 1 ? shortest : 1) &&
                   received[next].data.size() <= longest) begin
        detail[1] = $sformatf("packet %0d ended with out_error after %0d of its %0d bytes, the cut at byte %0d to %0d",
                              index, received[next].data.size(), length, low, high);
        next++;
        ended = 1'b1;
      end else if (!present && shortest < 4) begin
        detail[1] = $sformatf("the cut at byte %0d to %0d falls in packet %0d's header, and nothing of it left", low,
                              high, index);
        ended = 1'b1;
      end else begin
        ok[1] = 1'b0;
        detail[1] = present ?
            $sformatf("packet %0d: %0d bytes %s error %0b, expected its first %0d to %0d of %0d bytes with out_error",
                      index, received[next].data.size(), hex_of(received[next].data, 8), received[next].error,
                      shortest, longest, length) :
            $sformatf("packet %0d, whose first %0d of %0d bytes lie before the cut at byte %0d, did not leave", index,
                      shortest, length, low);
        next += present;
        ended = 1'b1;
      end
      position += length;
    end
    if (detail[1] == "") begin
      detail[1] = $sformatf("the cut at byte %0d to %0d falls between packets", low, high);
    end

    // Nothing after the cut
    if (next < received.size()) begin
      ok[2] = 1'b0;
      detail[2] = $sformatf("%0d packets left after the cut at byte %0d, the first %0d bytes %s error %0b",
                            received.size() - next, high, received[next].data.size(), hex_of(received[next].data, 8),
                            received[next].error);
    end else begin
      detail[2] = $sformatf("nothing after the cut, %0d packets in all", received.size());
    end
  endtask

  // Every burst starts with the same four short packets, one byte of each on every lane. Drawn packets follow.
  function automatic bytes_t cut_stream(input int length, input int long_share);
    bytes_t data;
    data = {8'h8A, 8'h56, 8'hA3, 8'h38, 8'h41, 8'hAC, 8'hF1, 8'h5F, 8'h8C, 8'h95, 8'hF4, 8'h21, 8'h0E, 8'h7A, 8'hD6,
            8'h01};
    while (data.size() < length) begin
      data = {data, int'(draw() % 100) < long_share ? csi_long(1 + draw() % 24) : csi_short()};
    end
    return data;
  endfunction

  function automatic string rate_name(input logic [11:0] ui_field);
    real gbps;
    gbps = 22.5 / (real'(ui_field) / 256.0);
    return $sformatf("gbps%0d", int'(gbps * 10.0));
  endfunction

  // LANE RESET AFTER THE SOT WORD
  // One lane's reset port falls a set time after that lane's first data bit and is held for 18 lane cycles, in a
  // four-lane burst with the lanes up to 2 ns apart and 0.25 sample of jitter on every edge. CONTROL and DESKEW keep
  // their reset values and out_ready stays high. The cut falls after the bytes of the lane's words before lane_ready
  // fell, and the other lanes deliver their whole share. The burst is counted once in DESKEW_ERRORS.
  int reset_cut_lowest = 0;
  int reset_cut_highest = 0;
  int reset_cut_trials = 0;
  int reset_cut_unstored = 0;

  task automatic reset_cut_trial(input string label, input int lane, input real ui, input real delay [4],
                                 input real reset_at, input real reset_length, input bytes_t data);
    expected_t   sent[$];
    logic [31:0] value;
    int          errors_before;
    int          kept [4];
    int          early_kept [4];
    int          low;
    int          high;
    int          whole;
    bit          line_wrong;
    bit          stored;
    bit          ok [3];
    string       detail [3];
    real         sent_at;
    real         first_bit;
    longint      limit;
    u_lane0.rewind();
    u_lane1.rewind();
    u_lane2.rewind();
    u_lane3.rewind();
    burst_number = 0;
    read(DESKEW_ERRORS, value);
    errors_before = int'(value);
    split_packets(data, 1'b0, sent);
    clear_records();
    clear_stored_records();
    sent_at = $realtime;
    send_burst(data, 4, ui, delay, '{default: JITTER}, 4'hF, 60000.0, 120000.0, 70000.0, 60000.0, 4);

    // Reset timed from the lane's first data bit after the sync
    limit = core_cycles + 4000;
    while (data_start(lane, 0) <= sent_at && core_cycles < limit) begin
      @(negedge core_clk);
    end
    first_bit = data_start(lane, 0);
    if (first_bit <= sent_at) begin
      $display("ERROR %s: %s: lane %0d never started its burst", case_name, label, lane);
      checks_failed++;
      return;
    end
    if (first_bit + reset_at < $realtime) begin
      $display("ERROR %s: %s: lane %0d's first data bit came too late to time the reset", case_name, label, lane);
      checks_failed++;
      settle();
      return;
    end
    #(first_bit + reset_at - $realtime);
    lane_rst_n[lane] = 1'b0;
    #(reset_length);
    lane_rst_n[lane] = 1'b1;
    settle();

    // What each lane delivered before the cut
    line_wrong = 1'b0;
    for (int other = 0; other < 4; other++) begin
      int bits;
      int match;
      bits = other == lane && stored_fall_cycle[lane] >= 0 ? stored_bits_at_fall[lane] : stored_bits[other].size();
      bits = bits < share_bits(data, other) ? bits : share_bits(data, other);
      match = line_match(data, other);
      kept[other] = bytes_kept(bits, match);
      line_wrong |= match < bits;
    end
    stored = stored_sot_cycle[lane] >= 0 && stored_fall_cycle[lane] > stored_sot_cycle[lane] + 1;
    high = stored ? stream_cut(kept, data.size()) : 0;
    low = high - high % 4;

    // Where the cut would fall if the other lanes also kept only their words before the fall
    for (int other = 0; other < 4; other++) begin
      int words;
      words = 0;
      while (other != lane && words < stored_word_cycle[other].size() &&
             stored_word_cycle[other][words] < stored_fall_cycle[lane]) begin
        words++;
      end
      if (other != lane) begin
        early_kept[other] = bytes_kept(words > 0 ? stored_word_end[other][words - 1] : 0, line_match(data, other));
      end else begin
        early_kept[other] = kept[other];
      end
    end
    note($sformatf("%s: lane_ready fell %0d cycles after lane %0d's SOT word, after %0d bits (%0d whole bytes), cut at byte %0d to %0d of %0d (%0d with every lane's words before the fall), %0d packets left",
                   label, stored_fall_cycle[lane] - stored_sot_cycle[lane], lane, stored_bits_at_fall[lane],
                   kept[lane], low, high, data.size(), stored ? stream_cut(early_kept, data.size()) : 0,
                   received.size()));
    check({label, "_judged"}, stored_fall_cycle[lane] >= 0 && stored_sot_cycle[lane] >= 0 && high + 16 < data.size(),
          $sformatf("lane_ready fell in cycle %0d, the SOT word came in cycle %0d, the cut at byte %0d of %0d",
                    stored_fall_cycle[lane], stored_sot_cycle[lane], high, data.size()));
    check({label, "_line"}, !line_wrong, line_wrong ? "a lane's words differ from the bits that its line carried" :
                                                      "every lane's words carry the bits that its line carried");
    cut_verdict(sent, low, high, ok, detail, whole);
    check({label, "_before_cut"}, ok[0], detail[0]);
    check({label, "_cut_packet"}, ok[1], detail[1]);
    check({label, "_after_cut"}, ok[2], detail[2]);
    read(DESKEW_ERRORS, value);
    check({label, "_counted"}, int'(value) == errors_before + 1,
          $sformatf("DESKEW_ERRORS %0d to %0d, expected one count for the cut burst", errors_before, value));
    reset_cut_trials++;
    reset_cut_unstored += !stored;
    reset_cut_lowest = reset_cut_trials == 1 || low < reset_cut_lowest ? low : reset_cut_lowest;
    reset_cut_highest = high > reset_cut_highest ? high : reset_cut_highest;
  endtask

  // The reset port falls from first to last quarter lane cycles after the lane's first data bit, in steps.
  task automatic reset_cut_sweep(input logic [11:0] ui_field, input int lane, input int first, input int last,
                                 input int step);
    real   ui;
    string sweep;
    ui = real'(ui_field) / 256.0 * SAMPLE;
    sweep = $sformatf("%s_lane%0d", rate_name(ui_field), lane);
    reset_cut_trials = 0;
    reset_cut_unstored = 0;
    reset_cut_highest = 0;
    for (int quarter = first; quarter <= last; quarter += step) begin
      real delay [4];
      for (int other = 0; other < 4; other++) begin
        delay[other] = real'(draw() % 2001);
      end
      reset_cut_trial($sformatf("%s_q%0d", sweep, quarter), lane, ui, delay, quarter * 711.0 / 4.0, 18.0 * 711.0,
                      cut_stream(192, 30));
    end
    check({sweep, "_span"}, reset_cut_unstored == 0 && reset_cut_highest - reset_cut_lowest >= 8,
          $sformatf("%0d trials, %0d with the SOT word not stored, cuts from byte %0d to %0d", reset_cut_trials,
                    reset_cut_unstored, reset_cut_lowest, reset_cut_highest));
  endtask

  task automatic case_reset_cut_packets();
    logic [11:0] rates [2] = '{12'h777, 12'h4B0};    // 3.0 and 4.8 Gb/s
    reset_all();
    write(TRACKER, {32'hA036_2777});
    wait_cycles(60);

    // Lane 1's reset port 26 lane cycles after its first data bit, held for 18
    reset_cut_trial("lane1_cycle26", 1, 1911.0 / 256.0 * SAMPLE, '{0.0, 2000.0, 1000.0, 500.0}, 26.0 * 711.0, 18.0 * 711.0,
                    cut_stream(192, 30));

    // From 20 to 40 lane cycles on every lane, in quarter cycles at 3.0 Gb/s and half cycles at 4.8 Gb/s
    foreach (rates[rate]) begin
      reset_all();
      write(TRACKER, {TRACKER_RESET & 32'hFFFF_F000 | 32'(rates[rate])});
      wait_cycles(60);
      for (int lane = 0; lane < 4; lane++) begin
        reset_cut_sweep(rates[rate], lane, 80, 160, rate == 0 ? 1 : 2);
      end
    end
  endtask

  // OVERFLOW STOP
  // The output is held from before a four-lane burst longer than the store, so the leading lane's store fills. A
  // burst keeps 256 words a lane, so the stop comes no earlier than the leading lane's 257th word, and every packet
  // that lies wholly in the words that every lane delivered before that word must leave whole. Writing stops on every
  // lane at the stop, so what leaves must be what the words before one stop give, with the packet of the cut ending
  // with out_error and nothing after it. out_ready rises from 120 to 1,500 cycles after the 257th
  // word, late enough that the store has filled, and is then high in every cycle or in one of 8 or 64, so the stored
  // bytes meet the cut word in several states of the stream path. OVERFLOWS counts the burst once.
  localparam int STOP_REACH = 4;

  task automatic overflow_cut_trial(input string label, input real ui, input real delay [4], input int release_after,
                                    input int share, input bytes_t data);
    expected_t   sent[$];
    logic [31:0] value;
    int          overflows_before;
    int          kept [4];
    int          match [4];
    int          low;
    int          high;
    int          whole;
    int          leading;
    int          leading_words;
    int          left;
    bit          line_wrong;
    bit          ok [3];
    string       detail [3];
    string       first_detail [3];
    longint      full_cycle;
    longint      last_cycle;
    longint      found;
    int          found_reach;
    longint      stops[$];
    longint      limit;
    u_lane0.rewind();
    u_lane1.rewind();
    u_lane2.rewind();
    u_lane3.rewind();
    burst_number = 0;
    read(OVERFLOWS, value);
    overflows_before = int'(value);
    split_packets(data, 1'b0, sent);
    clear_records();
    clear_stored_records();
    ready_share = 0;
    @(negedge core_clk);
    send_burst(data, 4, ui, delay, '{default: JITTER}, 4'hF, 60000.0, 120000.0, 70000.0, 60000.0, 4);

    // Output held up to the leading lane's 257th word and past it
    limit = core_cycles + 20000;
    while (stored_word_cycle[0].size() <= 256 && stored_word_cycle[1].size() <= 256 &&
           stored_word_cycle[2].size() <= 256 && stored_word_cycle[3].size() <= 256 && core_cycles < limit) begin
      @(negedge core_clk);
    end
    leading = -1;
    full_cycle = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (stored_word_cycle[lane].size() > 256 && (leading < 0 || stored_word_cycle[lane][256] < full_cycle)) begin
        leading = lane;
        full_cycle = stored_word_cycle[lane][256];
      end
    end
    if (leading < 0) begin
      ready_share = 256;
      $display("ERROR %s: %s: no lane delivered 257 words", case_name, label);
      checks_failed++;
      settle();
      return;
    end
    wait_cycles(release_after);
    ready_share = share;
    settle();
    ready_share = 256;

    line_wrong = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      int bits;
      bits = stored_bits[lane].size() < share_bits(data, lane) ? stored_bits[lane].size() : share_bits(data, lane);
      match[lane] = line_match(data, lane);
      line_wrong |= match[lane] < bits;
    end
    check({label, "_line"}, !line_wrong, line_wrong ? "a lane's words differ from the bits that its line carried" :
                                                      "every lane's words carry the bits that its line carried");

    // The stored words change only after a word arrives, so the stops worth trying are the 257th word's cycle and
    // the cycle after each later word, up to the last word of the burst on any lane. The specification leaves open
    // how soon the stop reaches the other lanes after a lane finds its store full, so each lane may keep the words
    // up to STOP_REACH cycles after the stop as well.
    last_cycle = full_cycle;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (stored_word_cycle[lane][index]) begin
        if (stored_word_cycle[lane][index] > full_cycle) begin
          stops.push_back(stored_word_cycle[lane][index] + 1);
        end
        last_cycle = stored_word_cycle[lane][index] > last_cycle ? stored_word_cycle[lane][index] : last_cycle;
      end
    end
    stops.sort();
    stops.push_front(full_cycle);
    found = -1;
    found_reach = 0;
    leading_words = 0;
    foreach (stops[candidate]) begin
      int words [2][4];
      if (found >= 0 || stops[candidate] > last_cycle) begin
        break;
      end
      for (int lane = 0; lane < 4; lane++) begin
        for (int late = 0; late < 2; late++) begin
          words[late][lane] = 0;
          while (words[late][lane] < stored_word_cycle[lane].size() &&
                 stored_word_cycle[lane][words[late][lane]] < stops[candidate] + late * STOP_REACH) begin
            words[late][lane]++;
          end
        end
      end
      for (int reach = 0; reach < 16 && found < 0; reach++) begin
        bit repeated;
        repeated = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          int count;
          count = words[(reach >> lane) & 1][lane];
          repeated |= ((reach >> lane) & 1) && count == words[0][lane];
          kept[lane] = bytes_kept(count > 0 ? stored_word_end[lane][count - 1] : 0, match[lane]);
        end
        if (repeated) begin
          continue;
        end
        high = stream_cut(kept, data.size());
        low = high - high % 4;
        cut_verdict(sent, low, high, ok, detail, whole);
        if (candidate == 0 && reach == 0) begin
          first_detail = detail;
          check({label, "_before_stop"}, ok[0],
                $sformatf("%s, from the words before lane %0d's 257th word", detail[0], leading));
        end
        if (ok[0] && ok[1] && ok[2]) begin
          found = stops[candidate];
          found_reach = reach;
          leading_words = words[(reach >> leading) & 1][leading];
        end
      end
    end
    left = 0;
    foreach (received[index]) begin
      left += received[index].data.size();
    end
    note($sformatf("%s: lane %0d's 257th word in cycle %0d, out_ready from %0d cycles after it, %0d packets of %0d bytes left",
                   label, leading, full_cycle, release_after, received.size(), left));
    check({label, "_ends_at_stop"}, found >= 0,
          found >= 0 ? $sformatf("the output is what the words before a stop %0d cycles after the 257th word give (lane %0d's first %0d words, lanes %04b reached later): %s, %s",
                                 found - full_cycle, leading, leading_words, 4'(found_reach), detail[1], detail[2]) :
                       $sformatf("no one stop explains the output, at the earliest: %s, %s", first_detail[1],
                                 first_detail[2]));
    read(OVERFLOWS, value);
    check({label, "_counted"}, int'(value) == overflows_before + 1,
          $sformatf("OVERFLOWS %0d to %0d, expected one count for the burst", overflows_before, value));
  endtask

  task automatic case_overflow_cut_packets();
    logic [11:0] rates [2] = '{12'h777, 12'h4B0};    // 3.0 and 4.8 Gb/s
    int          releases [4] = '{120, 240, 600, 1500};
    int          shares [3] = '{256, 32, 4};
    foreach (rates[rate]) begin
      real ui;
      ui = real'(rates[rate]) / 256.0 * SAMPLE;
      reset_all();
      write(TRACKER, {TRACKER_RESET & 32'hFFFF_F000 | 32'(rates[rate])});
      wait_cycles(60);
      foreach (releases[index]) begin
        foreach (shares[choice]) begin
          real delay [4];
          for (int lane = 0; lane < 4; lane++) begin
            delay[lane] = real'(draw() % 2001);
          end
          overflow_cut_trial($sformatf("%s_release%0d_share%0d", rate_name(rates[rate]), releases[index],
                                       shares[choice]), ui, delay, releases[index], shares[choice],
                             cut_stream(4800, 20));
        end
      end
    end
  endtask

  // MARKS OF A CUT BURST
  // Slot 0 alone is enabled, with mask 0, so every header matches. Burst A holds ten short packets on four lanes, up
  // to 2 ns apart with 0.25 sample of jitter on every edge, and one lane's reset port falls a set time after that
  // lane's first data bit of A, for 16 to 20 cycles. Burst B, ten more short packets, is queued 8 lane cycles after
  // the reset port rises, and each line starts it as soon as its own LP-11 after A allows. out_ready is low from
  // before A until 100 core cycles after the last lane's LP-11 of B, so B's results are queued while A's packets
  // still wait. A packet must carry out_trigger 1 exactly when its own header triggered, and B must leave whole with
  // its own ten triggers.
  localparam real MARKS_UI = 5.0 * SAMPLE;       // TRACKER 0xA0362500
  localparam int  MARKS_PACKETS = 10;

  int cut_marks_reached = 0;                      // trials with a packet of A that left without a trigger

  function automatic bytes_t short_packets(input int count);
    bytes_t data;
    repeat (count) begin
      data = {data, csi_short()};
    end
    return data;
  endfunction

  task automatic cut_marks_trial(input string label, input int lane, input real reset_at, input real reset_length);
    expected_t sent_a[$];
    expected_t sent_b[$];
    bytes_t    data_a;
    bytes_t    data_b;
    real       delay [4];
    real       later [4];
    real       sent_at;
    real       first_bit;
    real       risen_at;
    real       last_lp11;
    int        kept;
    int        fired;
    int        untriggered;
    longint    b_cycle;
    longint    limit;
    u_lane0.rewind();
    u_lane1.rewind();
    u_lane2.rewind();
    u_lane3.rewind();
    burst_number = 0;
    data_a = short_packets(MARKS_PACKETS);
    data_b = short_packets(MARKS_PACKETS);
    split_packets(data_a, 1'b0, sent_a);
    split_packets(data_b, 1'b0, sent_b);
    for (int other = 0; other < 4; other++) begin
      delay[other] = real'(draw() % 2001);
      later[other] = 8.0 * 711.0 + delay[other];
    end
    clear_records();
    ready_share = 0;
    @(negedge core_clk);
    sent_at = $realtime;
    send_burst(data_a, 4, MARKS_UI, delay, '{default: JITTER}, 4'hF, 60000.0, 120000.0, 70000.0, 60000.0, 4);

    // Reset timed from the lane's first data bit of A
    limit = core_cycles + 4000;
    while (data_start(lane, 0) <= sent_at && core_cycles < limit) begin
      @(negedge core_clk);
    end
    first_bit = data_start(lane, 0);
    if (first_bit <= sent_at || first_bit + reset_at < $realtime) begin
      $display("ERROR %s: %s: lane %0d's first data bit of A could not time the reset", case_name, label, lane);
      checks_failed++;
      ready_share = 256;
      settle();
      return;
    end
    #(first_bit + reset_at - $realtime);
    lane_rst_n[lane] = 1'b0;
    #(reset_length);
    lane_rst_n[lane] = 1'b1;
    risen_at = $realtime;
    send_burst(data_b, 4, MARKS_UI, later, '{default: JITTER}, 4'hF, 60000.0, 120000.0, 70000.0, 60000.0, 4);

    // out_ready rises 100 core cycles after B's last LP-11
    limit = core_cycles + 4000;
    while ((data_start(0, 1) <= risen_at || data_start(1, 1) <= risen_at || data_start(2, 1) <= risen_at ||
            data_start(3, 1) <= risen_at) && core_cycles < limit) begin
      @(negedge core_clk);
    end
    b_cycle = core_cycles;
    last_lp11 = 0.0;
    for (int other = 0; other < 4; other++) begin
      real lp11;
      lp11 = data_start(other, 1) + 8.0 * MARKS_PACKETS * MARKS_UI + 70000.0;
      last_lp11 = lp11 > last_lp11 ? lp11 : last_lp11;
    end
    if (core_cycles >= limit) begin
      $display("ERROR %s: %s: burst B did not start on every lane", case_name, label);
      checks_failed++;
    end else if (last_lp11 + 100.0 * CORE_PERIOD > $realtime) begin
      #(last_lp11 + 100.0 * CORE_PERIOD - $realtime);
    end
    ready_share = 256;
    settle();

    judge_cut_marks(label, sent_a, sent_b, b_cycle, kept, fired, untriggered);
    note($sformatf("%s: lane %0d reset %0.1f lane cycles after its first data bit of A for %0.1f, %s",
                   label, lane, reset_at / 711.0, reset_length / 711.0, cut_marks_text(kept, fired)));
    cut_marks_reached += untriggered > 0;
  endtask

  // Triggers come in header order, and the trigger path gives a burst's headers up only from some header on, so a
  // burst's triggers name its first matching headers in order. A's triggers all come before B starts.
  function automatic string cut_marks_text(input int kept, input int fired);
    string text;
    text = "";
    for (int index = 0; index < kept; index++) begin
      text = {text, received[index].trigger ? "1" : "0"};
    end
    return $sformatf("%0d packets of A left (out_trigger %s), %0d triggers of A, %0d of B", kept, text, fired,
                     triggers.size() - fired);
  endfunction

  task automatic judge_cut_marks(input string label, input expected_t sent_a[$], input expected_t sent_b[$],
                                 input longint b_cycle, output int kept, output int fired, output int untriggered);
    int    wrong;
    int    matched;
    int    b_matched;
    string detail;

    // B's packets are the last ones, and the ones before them are A's, in order
    kept = received.size() - sent_b.size();
    wrong = 0;
    detail = "";
    for (int index = 0; index < sent_b.size(); index++) begin
      if (kept + index < 0 || received[kept + index].data != sent_b[index].data || received[kept + index].error) begin
        if (wrong == 0) begin
          detail = kept + index < 0 ? $sformatf("%0d packets left in all", received.size()) :
                   $sformatf("packet %0d of B: %0d bytes %s error %0b, sent %s", index,
                             received[kept + index].data.size(), hex_of(received[kept + index].data, 8),
                             received[kept + index].error, hex_of(sent_b[index].data, 8));
        end
        wrong++;
      end
    end
    check({label, "_b_packets"}, wrong == 0,
          wrong == 0 ? $sformatf("B's %0d packets left whole and in order", sent_b.size()) : detail);
    kept = kept < 0 ? 0 : kept;
    wrong = 0;
    detail = "";
    for (int index = 0; index < kept; index++) begin
      bit whole;
      whole = index < sent_a.size() && received[index].data == sent_a[index].data && !received[index].error;
      if (!whole && !(index == kept - 1 && index < sent_a.size() && received[index].error &&
                      prefix_of(received[index].data, sent_a[index].data))) begin
        if (wrong == 0) begin
          detail = $sformatf("packet %0d of A: %0d bytes %s error %0b", index, received[index].data.size(),
                             hex_of(received[index].data, 8), received[index].error);
        end
        wrong++;
      end
    end
    check({label, "_a_packets"}, wrong == 0,
          wrong == 0 ? $sformatf("A's first %0d packets left in order, only the last one cut", kept) : detail);

    // Each packet's mark against its own header's trigger
    fired = 0;
    foreach (triggers[index]) begin
      fired += triggers[index].cycle < b_cycle;
    end
    wrong = 0;
    untriggered = 0;
    matched = 0;
    b_matched = 0;
    detail = "";
    foreach (received[index]) begin
      bit in_a;
      bit matching;
      bit fired_here;
      int number;
      in_a = index < kept;
      number = in_a ? index : index - kept;
      matching = slots_of(in_a ? sent_a[number].header : sent_b[number].header) != 0;
      fired_here = matching && (in_a ? matched < fired : b_matched < triggers.size() - fired);
      matched += in_a && matching;
      b_matched += !in_a && matching;
      untriggered += in_a && matching && !fired_here;
      if (received[index].trigger != fired_here) begin
        if (wrong == 0) begin
          detail = $sformatf("packet %0d of %s (header %08h) out_trigger %0b, its header %s", number, in_a ? "A" : "B",
                             header_of(received[index].data), received[index].trigger,
                             fired_here ? "triggered" : matching ? "gave no trigger" : "matches no slot");
        end
        wrong++;
      end
    end
    check({label, "_marks"}, wrong == 0,
          wrong == 0 ? $sformatf("every packet marked as its header triggered, %0d of A's %0d packets matched and gave no trigger",
                                 untriggered, kept) :
                       $sformatf("%0d packets marked against their triggers, the first %s", wrong, detail));

    // B's own triggers, with its matching packets' tags
    b_matched = 0;
    wrong = 0;
    for (int index = 0; index < sent_b.size(); index++) begin
      if (slots_of(sent_b[index].header) != 0) begin
        int trigger;
        trigger = fired + b_matched;
        wrong += trigger >= triggers.size() || kept + index >= received.size() ||
                 triggers[trigger].tag !== received[kept + index].tag ||
                 triggers[trigger].slot != slots_of(sent_b[index].header);
        b_matched++;
      end
    end
    check({label, "_b_triggers"}, triggers.size() - fired == b_matched && wrong == 0,
          $sformatf("%0d triggers after B started for its %0d matching headers, %0d with another tag or slots than their packet's",
                    triggers.size() - fired, b_matched, wrong));
  endtask

  // The same after an overflow stop. Slot 0 matches every header whose data identifier is odd, and A is a burst of
  // 4,800 bytes, so the leading lane's store fills while out_ready is low. B follows A at each line's first LP-01
  // after it, and out_ready rises a set time after the leading lane's 257th word of A, before B arrives. The trigger
  // path gives no header of A up, so every packet of A that leaves carries its own header's match.
  task automatic cut_marks_overflow(input string label, input int release_after);
    expected_t   sent_a[$];
    expected_t   sent_b[$];
    bytes_t      data_a;
    bytes_t      data_b;
    real         delay [4];
    real         sent_at;
    logic [31:0] value;
    int          overflows_before;
    int          kept;
    int          fired;
    int          untriggered;
    longint      b_cycle;
    longint      limit;
    u_lane0.rewind();
    u_lane1.rewind();
    u_lane2.rewind();
    u_lane3.rewind();
    burst_number = 0;
    read(OVERFLOWS, value);
    overflows_before = int'(value);
    data_a = cut_stream(4800, 20);
    data_b = short_packets(MARKS_PACKETS);
    split_packets(data_a, 1'b0, sent_a);
    split_packets(data_b, 1'b0, sent_b);
    for (int lane = 0; lane < 4; lane++) begin
      delay[lane] = real'(draw() % 2001);
    end
    clear_records();
    clear_stored_records();
    ready_share = 0;
    @(negedge core_clk);
    sent_at = $realtime;
    send_burst(data_a, 4, MARKS_UI, delay, '{default: JITTER}, 4'hF, 60000.0, 120000.0, 70000.0, 60000.0, 4);
    send_burst(data_b, 4, MARKS_UI, delay, '{default: JITTER}, 4'hF, 60000.0, 120000.0, 70000.0, 60000.0, 4);

    // Output held up to the leading lane's 257th word of A and past it
    limit = core_cycles + 20000;
    while (stored_word_cycle[0].size() <= 256 && stored_word_cycle[1].size() <= 256 &&
           stored_word_cycle[2].size() <= 256 && stored_word_cycle[3].size() <= 256 && core_cycles < limit) begin
      @(negedge core_clk);
    end
    wait_cycles(release_after);
    ready_share = 256;
    limit = core_cycles + 20000;
    while ((data_start(0, 1) <= sent_at || data_start(1, 1) <= sent_at || data_start(2, 1) <= sent_at ||
            data_start(3, 1) <= sent_at) && core_cycles < limit) begin
      @(negedge core_clk);
    end
    b_cycle = core_cycles;
    settle();
    if (b_cycle >= limit) begin
      $display("ERROR %s: %s: burst B did not start on every lane", case_name, label);
      checks_failed++;
    end

    read(OVERFLOWS, value);
    check({label, "_overflowed"}, int'(value) == overflows_before + 1,
          $sformatf("OVERFLOWS %0d to %0d, expected one count for A", overflows_before, value));
    judge_cut_marks(label, sent_a, sent_b, b_cycle, kept, fired, untriggered);
    note($sformatf("%s: out_ready from %0d cycles after the 257th word, %0d of A's %0d packets left, %0d of A's triggers, %0d of B's, the first of them %0d cycles before A's last packet left",
                   label, release_after, kept, sent_a.size(), fired, triggers.size() - fired,
                   kept > 0 && fired < triggers.size() ? received[kept - 1].cycle - triggers[fired].cycle : 0));
  endtask

  task automatic case_cut_burst_marks();
    logic [31:0] zero [8] = '{default: 32'h0};
    reset_all();
    write(TRACKER, {32'hA036_2500});
    set_slots(8'h01, zero, zero);
    wait_cycles(60);

    // Lane 3 reset 28 lane cycles after its first data bit
    cut_marks_trial("lane3_cycle28", 3, 28.0 * 711.0, real'(16 + draw() % 5) * 712.0);

    // Ten runs of ten resets on a drawn lane, from 12 to 30 lane cycles after its first data bit in quarter cycles
    for (int run = 0; run < 10; run++) begin
      cut_marks_reached = 0;
      for (int trial = 0; trial < 10; trial++) begin
        int lane;
        int quarter;
        lane = int'(draw() % 4);
        quarter = 48 + int'(draw() % 73);
        cut_marks_trial($sformatf("run%0d_trial%0d_lane%0d_q%0d", run, trial, lane, quarter), lane,
                        quarter * 711.0 / 4.0, real'(16 + draw() % 5) * 712.0);
      end
      check($sformatf("run%0d_reached", run), cut_marks_reached > 0,
            $sformatf("%0d of 10 trials left a packet of A whose header gave no trigger", cut_marks_reached));
    end

    // Overflow stops, out_ready from 120 and 600 cycles after the 257th word
    set_slots(8'h01, '{default: 32'h1}, '{default: 32'h1});
    cut_marks_overflow("overflow_release120", 120);
    cut_marks_overflow("overflow_release600", 600);
  endtask

  // CASE SELECTION
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
    end
    bad_expect = $test$plusargs("bad_expect");
    // Every lane runs on one clock at one phase unless a case sets its own. The settings crossing is met in
    // several phases when the lanes are a quarter cycle apart and drift.
    for (int lane = 0; lane < 4; lane++) begin
      if (case_name == "f5_core_reset" || case_name == "tracker_collide") begin
        lane_clock(lane, lane % 2 ? -150.0 : 150.0, 231.0 + 177.75 * lane);
      end else begin
        lane_clock(lane, 0.0, 231.0);
      end
    end
    case (case_name)
      "f4_window": case_f4_window();
      "f5_core_reset": case_f5_core_reset();
      "counters": case_counters();
      "control_protocol": case_control_protocol();
      "control_lanes": case_control_lanes();
      "control_mid_burst": case_control_mid_burst();
      "lane_stop": case_lane_stop();
      "two_sot_queue": case_two_sot_queue();
      "settings_hold": case_settings_hold();
      "lane0_reset_sot": case_lane0_reset_sot();
      "lane_reset_sot": case_lane_reset_sot();
      "deskew_tag_wrap": case_deskew_tag_wrap();
      "sot_time_extend": case_sot_time_extend();
      "trigger_gave_up": case_trigger_gave_up();
      "shift_clocks": case_shift_clocks();
      "tracker_collide": case_tracker_collide();
      "config_reset": case_config_reset();
      "counter_timing": case_counter_timing();
      "lp_exit_pending": case_lp_exit_pending();
      "config_behind_read": case_config_behind_read();
      "given_up_sot": case_given_up_sot();
      "gated_trackers": case_gated_trackers();
      "settings_timing": case_settings_timing();
      "trigger_marks": case_trigger_marks();
      "elastic_full": case_elastic_full();
      "reset_cut_packets": case_reset_cut_packets();
      "overflow_cut_packets": case_overflow_cut_packets();
      "cut_burst_marks": case_cut_burst_marks();
      default: begin
        $display("ERROR unknown case %s", case_name);
        checks_failed++;
      end
    endcase
    $display("%0d checks, %0d failed, %0d core cycles", checks_run, checks_failed, core_cycles);
    if (checks_failed == 0 && checks_run > 0) begin
      $display("CASE %s PASS", case_name);
    end else begin
      $display("CASE %s FAIL", case_name);
      $error("case %s failed", case_name);
    end
    $finish;
  end

  initial begin
    real timeout_us;
    timeout_us = 2000.0;
    void'($value$plusargs("timeout_us=%f", timeout_us));
    #(timeout_us * 1.0e6);
    $display("ERROR %s: watchdog after %0.0f us", case_name, timeout_us);
    $display("CASE %s FAIL", case_name);
    $error("case %s ran out of time", case_name);
    $finish;
  end

endmodule
