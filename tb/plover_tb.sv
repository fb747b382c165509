// Self-checking bench of plover_top, driven by the model's cases in tests/cases.
module plover_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam int COMMAND_WORDS = 65536;
  localparam int PACKET_WORDS  = 65536;
  localparam int PACKETS       = 4096;
  localparam int HEADERS       = 4096;
  localparam int STATUS_BEATS  = 1024;
  localparam int BURSTS        = 1024;
  localparam int LOCK_BOUND_UI = 48;          // at plover_lane's default of 10 trackers, which the bench cannot override
  localparam int LOCK_LANE_CYCLES = 4;        // burst_locked follows the lane's lock within 4 lane cycles
  localparam int LOCK_CORE_CYCLES = 5;        // and 5 core cycles, LANE_STATUS shows it in the read's cycle
  localparam int LOCK_CORE_LEAST  = 3;        // the crossing's three stages at least
  localparam int LATENCY_CYCLES = 40;

  // COMMANDS
  localparam logic [7:0] END         = 8'h00;
  localparam logic [7:0] CFG         = 8'h01;
  localparam logic [7:0] BURST       = 8'h02;
  localparam logic [7:0] WAIT_LANES  = 8'h03;
  localparam logic [7:0] WAIT        = 8'h04;
  localparam logic [7:0] DRAIN       = 8'h05;
  localparam logic [7:0] READY       = 8'h06;
  localparam logic [7:0] RESET       = 8'h07;
  localparam logic [7:0] LANE_CLOCK  = 8'h08;
  localparam logic [7:0] LP_SEQUENCE = 8'h09;
  localparam logic [7:0] POLL        = 8'h0A;
  localparam logic [7:0] QUIET       = 8'h0C;
  localparam logic [7:0] TEST_CLOCK  = 8'h0D;
  localparam logic [7:0] WINNER      = 8'h0E;

  localparam int CFG_NO_LAST = 0;
  localparam int CFG_GAPS    = 1;
  localparam int CFG_RAW     = 2;
  localparam int CFG_COMMIT  = 3;

  // CLOCKS AND RESETS
  // With test_mode set, core_clk paces the bench and drives test_clk, and the core clock port keeps its
  // own period, so every domain must follow test_clk.
  real  core_period_ps = 711.0;
  real  functional_period_ps = 711.0;
  logic core_clk = 1'b0;
  logic functional_clk = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n = 1'b1;
  logic [3:0] lane_rst_n = 4'hF;
  logic free_test_clk = 1'b0;
  wire  dut_core_clk = test_mode ? functional_clk : core_clk;
  wire  test_clk = test_mode ? core_clk : free_test_clk;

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

  // The scan clock also runs at 5 ns in functional runs, where every clock mux must keep it out.
  initial begin
    #1250;
    while (test_mode !== 1'b1) begin
      free_test_clk = ~free_test_clk;
      #2500;
    end
    free_test_clk = 1'b0;
  end

  initial begin
    wait (test_mode === 1'b1);
    forever begin
      functional_clk = 1'b1;
      #(functional_period_ps / 2.0);
      functional_clk = 1'b0;
      #(functional_period_ps / 2.0);
    end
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
  logic        out_ready = 1'b0;
  logic        trig_valid;
  logic [7:0]  trig_slot;
  logic [47:0] trig_tag;
  logic [79:0] scan_out;

  plover_top dut (
    .core_clk    (dut_core_clk),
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
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // LANE TRANSMITTERS
  plover_tb_lane u_lane0 (.lane_number(0), .lane_clk(lane_clk0), .hs(lane_hs0), .lp_dp(lane_lp_dp0), .lp_dn(lane_lp_dn0));
  plover_tb_lane u_lane1 (.lane_number(1), .lane_clk(lane_clk1), .hs(lane_hs1), .lp_dp(lane_lp_dp1), .lp_dn(lane_lp_dn1));
  plover_tb_lane u_lane2 (.lane_number(2), .lane_clk(lane_clk2), .hs(lane_hs2), .lp_dp(lane_lp_dp2), .lp_dn(lane_lp_dn2));
  plover_tb_lane u_lane3 (.lane_number(3), .lane_clk(lane_clk3), .hs(lane_hs3), .lp_dp(lane_lp_dp3), .lp_dn(lane_lp_dn3));

  function automatic real lane_period(input int lane);
    case (lane)
      0: return u_lane0.period_ps;
      1: return u_lane1.period_ps;
      2: return u_lane2.period_ps;
      default: return u_lane3.period_ps;
    endcase
  endfunction

  function automatic real data_start(input int lane, input int burst);
    case (lane)
      0: return u_lane0.burst_data_start[burst];
      1: return u_lane1.burst_data_start[burst];
      2: return u_lane2.burst_data_start[burst];
      default: return u_lane3.burst_data_start[burst];
    endcase
  endfunction

  function automatic real sync_edge(input int lane, input int burst);
    case (lane)
      0: return u_lane0.burst_sync_edge[burst];
      1: return u_lane1.burst_sync_edge[burst];
      2: return u_lane2.burst_sync_edge[burst];
      default: return u_lane3.burst_sync_edge[burst];
    endcase
  endfunction

  function automatic real lane_ui(input int lane, input int burst);
    case (lane)
      0: return u_lane0.burst_ui[burst];
      1: return u_lane1.burst_ui[burst];
      2: return u_lane2.burst_ui[burst];
      default: return u_lane3.burst_ui[burst];
    endcase
  endfunction

  function automatic real last_sync_edge(input int lane, input int burst);
    case (lane)
      0: return u_lane0.burst_last_sync_edge[burst];
      1: return u_lane1.burst_last_sync_edge[burst];
      2: return u_lane2.burst_last_sync_edge[burst];
      default: return u_lane3.burst_last_sync_edge[burst];
    endcase
  endfunction

  function automatic real window_end(input int lane, input int burst);
    case (lane)
      0: return u_lane0.burst_window_end[burst];
      1: return u_lane1.burst_window_end[burst];
      2: return u_lane2.burst_window_end[burst];
      default: return u_lane3.burst_window_end[burst];
    endcase
  endfunction

  function automatic real lane_jitter(input int lane, input int burst);
    case (lane)
      0: return u_lane0.burst_jitter[burst];
      1: return u_lane1.burst_jitter[burst];
      2: return u_lane2.burst_jitter[burst];
      default: return u_lane3.burst_jitter[burst];
    endcase
  endfunction

  function automatic real reference_edge(input int lane, input int burst);
    case (lane)
      0: return u_lane0.burst_reference_edge[burst];
      1: return u_lane1.burst_reference_edge[burst];
      2: return u_lane2.burst_reference_edge[burst];
      default: return u_lane3.burst_reference_edge[burst];
    endcase
  endfunction

  function automatic int lane_bytes(input int lane, input int burst);
    case (lane)
      0: return u_lane0.burst_bytes[burst];
      1: return u_lane1.burst_bytes[burst];
      2: return u_lane2.burst_bytes[burst];
      default: return u_lane3.burst_bytes[burst];
    endcase
  endfunction

  function automatic real capture_edge(input int lane, input real t);
    case (lane)
      0: return u_lane0.capture_edge(t);
      1: return u_lane1.capture_edge(t);
      2: return u_lane2.capture_edge(t);
      default: return u_lane3.capture_edge(t);
    endcase
  endfunction

  function automatic bit lanes_idle();
    return u_lane0.idle() && u_lane1.idle() && u_lane2.idle() && u_lane3.idle();
  endfunction

  // CASE FILES
  string       test;
  logic [31:0] commands     [COMMAND_WORDS];
  logic [31:0] packet_words [PACKET_WORDS];
  logic [31:0] header_words [3 * HEADERS + 1];
  logic [31:0] status_words [3 * STATUS_BEATS + 1];
  int          packet_at    [PACKETS];
  int          packet_total = 0;
  int          header_total = 0;
  int          status_total = 0;

  task automatic load_case();
    int word;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $readmemh({"tests/cases/", test, "/commands.hex"}, commands);
    $readmemh({"tests/cases/", test, "/packets.hex"}, packet_words);
    $readmemh({"tests/cases/", test, "/headers.hex"}, header_words);
    $readmemh({"tests/cases/", test, "/status.hex"}, status_words);
    word = 0;
    packet_total = 0;
    while (word < PACKET_WORDS && packet_words[word] !== 32'hFFFFFFFF) begin
      if ($isunknown(packet_words[word]) || packet_total == PACKETS) begin
        fail("packets.hex is cut short or too long");
        break;
      end
      packet_at[packet_total] = word;
      word += 4 + (int'(packet_words[word][15:0]) + 3) / 4;
      packet_total++;
    end
    header_total = 0;
    while (header_total < HEADERS && header_words[3 * header_total] !== 32'hFFFFFFFF) begin
      if ($isunknown(header_words[3 * header_total])) begin
        fail("headers.hex is cut short");
        break;
      end
      header_total++;
    end
    status_total = 0;
    while (status_total < STATUS_BEATS && status_words[3 * status_total] !== 32'hFFFFFFFF) begin
      if ($isunknown(status_words[3 * status_total])) begin
        fail("status.hex is cut short");
        break;
      end
      status_total++;
    end
    if ($isunknown(commands[0])) begin
      fail({"no commands for test ", test});
    end
    $display("case %s: %0d packets, %0d headers, %0d status beats expected", test, packet_total, header_total,
             status_total);
  endtask

  function automatic int packet_length(input int index);
    return int'(packet_words[packet_at[index]][15:0]);
  endfunction

  function automatic logic [7:0] packet_byte(input int index, input int position);
    logic [31:0] word;
    word = packet_words[packet_at[index] + 4 + position / 4];
    return word[8 * (position % 4) +: 8];
  endfunction

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40 || $test$plusargs("all_errors")) begin
      $display("ERROR at %0.3f ns: %s", $realtime / 1000.0, message);
    end
  endtask

  // RESET STATE
  real core_release_ps = 0.0;
  real core_assert_ps = 0.0;
  bit  started = 1'b0;
  longint unsigned core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles++;
  end

  function automatic real timebase_samples(input real t);
    return 16.0 * (t - core_release_ps) / core_period_ps;
  endfunction

  // Handshake outputs fall within the reset synchronizer's stages and stay low until release.
  always @(negedge core_clk) begin
    if (started && !core_rst_n && $realtime - core_assert_ps > 4.0 * core_period_ps) begin
      if (cfg_ready !== 1'b0 || out_valid !== 1'b0 || trig_valid !== 1'b0) begin
        fail("cfg_ready, out_valid or trig_valid high while the core is in reset");
      end
    end
    if (started && core_rst_n && $realtime - core_release_ps > 8.0 * core_period_ps) begin
      if ($isunknown({cfg_ready, out_valid, trig_valid})) begin
        fail("handshake output unknown after reset");
      end
    end
  end

  // A quiet period allows no packet beat and no trigger.
  longint unsigned quiet_until = 0;

  always @(negedge core_clk) begin
    if (core_cycles < quiet_until && (trig_valid === 1'b1 || (out_valid === 1'b1 && out_status !== 1'b1))) begin
      fail("packet or trigger in a quiet period");
    end
  end

  // OUTPUT READY
  int ready_mode = 0;
  int ready_share = 0;

  // BURST RECORD
  int burst_count = 0;
  int burst_lanes [BURSTS] = '{default: 0};

  // OUTPUT STREAM CHECK
  logic [7:0]  received [65536];
  int          received_count = 0;
  bit          receiving = 1'b0;
  logic [47:0] received_tag = '0;
  logic        received_trigger = 1'b0;
  int          expect_packet = 0;
  int          stream_generation = 0;
  int          expect_status = 0;
  logic [47:0] last_status_tag = '0;
  bit          held = 1'b0;
  logic [63:0] held_data;
  logic [56:0] held_control;
  longint      delivered_bits [4] = '{default: 0};
  int          packets_received = 0;
  int          cut_burst = -1;

  logic        header_fired [HEADERS] = '{default: 1'b0};
  logic [47:0] header_tag   [HEADERS];

  function automatic bit stream_trigger_fits(input int index, input logic trigger, output int generation);
    logic [31:0] flags;
    int          base;
    flags = packet_words[packet_at[index]];
    base  = int'(flags[23:16]);
    if (stream_generation <= base && trigger == flags[29]) begin
      generation = base;
      return 1'b1;
    end
    if (stream_generation <= base + 1 && trigger == flags[28]) begin
      generation = base + 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit bytes_match(input int index, input int count);
    for (int position = 0; position < count; position++) begin
      if (received[position] !== packet_byte(index, position)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic report_packet_mismatch(input int index, input logic error);
    logic [31:0] flags;
    string       text;
    flags = packet_words[packet_at[index]];
    text = $sformatf("packet %0d of burst %0d differs: got %0d bytes error %0b trigger %0b, expected %0d bytes error %0b trigger %0b/%0b;",
                     index, packet_words[packet_at[index] + 2][31:16], received_count, error, received_trigger,
                     packet_length(index), flags[30], flags[29], flags[28]);
    for (int position = 0; position < 8 && position < received_count; position++) begin
      text = {text, $sformatf(" %02h", received[position])};
    end
    text = {text, " /"};
    for (int position = 0; position < 8 && position < packet_length(index); position++) begin
      text = {text, $sformatf(" %02h", packet_byte(index, position))};
    end
    fail(text);
  endtask

  // TAG CHECK
  // A lane word's tag is the synchronized timebase count of its sample word, times 16, plus the sample at which
  // the winner took the word's first bit, so the tag names a sample near that bit's eye centre.
  // - SOT word: the middle tracker starts within UI / (2 * TRACKERS) of the halfway point between the first and
  //   the last sample that the group took, which lies within half a sample of the eye centre, and it takes the
  //   sample nearest its bit centre. A locked neighbour one place away may win instead, 3 * UI / (2 * TRACKERS)
  //   off, but only where some tracker has met a balanced window by the choice, so the first window closes
  //   early enough.
  // - Later words: the loop holds every edge on the on-time boundary, which lies within half a sample of the
  //   edge, and the boundary within half a sample of the grid's edge, so the nearest sample to the grid's
  //   centre lies within 1.5 samples of the eye centre.
  // Edge jitter moves the eye centre by up to its amplitude. The first and last positions are compared in whole
  // samples, which adds an eighth of a sample to the SOT word.
  localparam int  EDGES = 16384;
  localparam int  TRACKERS = 10;
  localparam real START_MARGIN_SAMPLES = 1.125;
  localparam real TRACK_MARGIN_SAMPLES = 1.5;
  localparam int  CHOICE_CYCLES = 6;              // from the sync's last bit to the choice and its lock flags

  real    lane0_edge [EDGES];
  longint lane0_edges = 0;
  longint tag_offset = 0;              // core edges before the timebase's zero, from the first SOT word
  bit     tag_offset_known = 1'b0;
  real    tag_worst = 0.0;
  real    tag_worst_start = 0.0;
  int     tags_checked = 0;

  always @(posedge lane_clk0) begin
    lane0_edge[lane0_edges % EDGES] = $realtime;
    lane0_edges++;
  end

  function automatic longint core_edges_before(input real t);
    if (t <= 500.0) begin
      return 0;
    end
    return longint'($ceil((t - 500.0) / core_period_ps));
  endfunction

  // Latest lane 0 edge at or before t, or -1 once it has left the record.
  function automatic longint lane0_edge_at(input real t);
    longint edge_index;
    edge_index = lane0_edges - 1 - longint'($floor((lane0_edge[(lane0_edges - 1) % EDGES] - t) / lane_period(0)));
    while (edge_index >= 0 && edge_index < lane0_edges && lane0_edge[edge_index % EDGES] > t) begin
      edge_index--;
    end
    while (edge_index + 1 < lane0_edges && lane0_edge[(edge_index + 1) % EDGES] <= t) begin
      edge_index++;
    end
    if (edge_index < 3 || lane0_edges - edge_index > EDGES - 8) begin
      return -1;
    end
    return edge_index;
  endfunction

  // Lane 0's count for the sample word of edge n: the Gray count taken three edges before the port register.
  function automatic logic [19:0] lane0_count(input longint edge_index);
    return 20'(core_edges_before(lane0_edge[(edge_index - 2) % EDGES]) - tag_offset);
  endfunction

  // Checks a tag against the samples near the centres of lane 0's data bits first to last of a burst. Returns
  // the offset in samples of the matching sample from its bit's centre, or a negative value when none matches.
  function automatic real tag_offset_of(input logic [23:0] tag, input int burst, input int first, input int last,
                                        input real tolerance);
    real period;
    real sample;
    real centre;
    real best;
    best = -1.0;
    for (int position = first; position <= last; position++) begin
      longint from;
      longint to;
      period = lane_period(0);
      sample = period / 16.0;
      centre = data_start(0, burst) + (position + 0.5) * lane_ui(0, burst);
      from   = lane0_edge_at(centre - tolerance * sample);
      to     = lane0_edge_at(centre + tolerance * sample);
      if (from < 0 || to < 0) begin
        return -2.0;
      end
      for (longint edge_index = from; edge_index <= to; edge_index++) begin
        for (int index = 0; index < 16; index++) begin
          real         at;
          real         offset;
          logic [23:0] expected;
          at     = lane0_edge[edge_index % EDGES] + index * sample;
          offset = (at - centre) / sample;
          if (offset > tolerance || offset < -tolerance) begin
            continue;
          end
          expected = {lane0_count(edge_index + 1), 4'(index)};
          if (index == 15 && tag == {lane0_count(edge_index + 2) - 20'd1, 4'hF}) begin
            expected = tag;
          end
          if (expected == tag && (best < 0.0 || (offset < 0.0 ? -offset : offset) < best)) begin
            best = offset < 0.0 ? -offset : offset;
          end
        end
      end
    end
    return best;
  endfunction

  // EXACT WINNER
  // With both loop gains below the position resolution every tracker keeps its seed, so the model gives the
  // winner's first data bit centre for each run start that yields its own grid (in 1/256 sample from lane 0's
  // reference edge). The run start is the same for every burst of a sweep, since their LP timing is, so at least
  // one of them must fit every tag of the sweep exactly.
  localparam int STARTS = 16;

  int unsigned     winner_total [BURSTS] = '{default: 0};
  int              winner_sweep [BURSTS] = '{default: 0};
  int              winner_centre [BURSTS][STARTS];
  int              sweeps = 0;
  int              sweep_checked = -1;
  logic [STARTS-1:0] sweep_starts = '0;
  int              winner_tags = 0;

  function automatic bit tag_of_sample(input logic [23:0] tag, input longint reference, input longint sample);
    longint edge_index;
    int     index;
    edge_index = reference + sample / 16;
    index      = int'(sample % 16);
    if (tag == {lane0_count(edge_index + 1), 4'(index)}) begin
      return 1'b1;
    end
    return index == 15 && tag == {lane0_count(edge_index + 2) - 20'd1, 4'hF};
  endfunction

  task automatic check_winner_tag(input int index, input logic [23:0] tag, input int burst, input int first,
                                  input int last);
    longint reference;
    longint ui;
    logic [STARTS-1:0] earlier_starts;
    if (winner_sweep[burst] != sweep_checked) begin
      sweep_checked = winner_sweep[burst];
      sweep_starts  = STARTS'((64'd1 << winner_total[burst]) - 1);
    end
    reference = lane0_edge_at(reference_edge(0, burst) + 1.0);
    ui        = longint'($floor(lane_ui(0, burst) / (lane_period(0) / 16.0) * 256.0 + 0.5));
    if (reference < 0) begin
      fail($sformatf("packet %0d: lane 0 edges of its burst are no longer recorded for the winner check", index));
      return;
    end
    earlier_starts = sweep_starts;
    winner_tags++;
    for (int start = 0; start < int'(winner_total[burst]); start++) begin
      bit fits;
      fits = 1'b0;
      for (int position = first; position <= last; position++) begin
        longint centre;
        centre = longint'(winner_centre[burst][start]) + position * ui;
        fits |= tag_of_sample(tag, reference, (centre + 128) >>> 8);
      end
      if (!fits) begin
        sweep_starts[start] = 1'b0;
      end
    end
    if (earlier_starts != 0 && sweep_starts == 0) begin
      int start;
      start = 0;
      while (!earlier_starts[start]) begin
        start++;
      end
      fail($sformatf("packet %0d: tag %06h of burst %0d is not the winner's sample of lane 0 bit %0d to %0d for any run start that fits the sweep so far (run start %0d gives sample %0d after the reference edge)",
                     index, tag, burst, first, last, start, (longint'(winner_centre[burst][start]) + first * ui + 128) >>> 8));
    end
    if ($test$plusargs("debug")) begin
      $display("WINNER packet %0d burst %0d bits %0d to %0d starts %0h", index, burst, first, last, sweep_starts);
    end
  endtask

  task automatic check_tag(input int index, input logic [23:0] tag, input int burst, input int first,
                           input int lanes);
    real places;
    real tolerance;
    real offset;
    int  row;
    int  earliest;
    int  latest;

    // The first packet of a burst starts the SOT word, whose first bit follows the sync. Other packets start in
    // a word that opened at most 31 bits before the DI row.
    row       = first / lanes;
    earliest  = first == 0 ? 0 : (8 * row - 31 > 0 ? 8 * row - 31 : 0);
    latest    = first == 0 ? 0 : 8 * row + 7;
    places    = window_end(0, burst) < last_sync_edge(0, burst) + CHOICE_CYCLES * lane_period(0) ? 3.0 : 1.0;
    tolerance = places * lane_ui(0, burst) / lane_period(0) * 16.0 / (2.0 * TRACKERS) + START_MARGIN_SAMPLES;
    if (first != 0 && tolerance < TRACK_MARGIN_SAMPLES) begin
      tolerance = TRACK_MARGIN_SAMPLES;
    end
    tolerance += lane_jitter(0, burst);
    if (!tag_offset_known) begin
      if (first != 0) begin
        return;
      end
      // The timebase starts 3 to 4 edges after the core reset, so the count is taken from this SOT word: the
      // nearest sample to the first bit's centre gives it to within 8 samples.
      tag_offset = 0;
      begin
        real    centre;
        longint edge_index;
        int     sample_index;
        logic [23:0] guess;
        centre       = data_start(0, burst) + 0.5 * lane_ui(0, burst);
        edge_index   = lane0_edge_at(centre);
        sample_index = int'($floor((centre - lane0_edge[edge_index % EDGES]) / (lane_period(0) / 16.0) + 0.5));
        if (sample_index == 16) begin
          edge_index++;
          sample_index = 0;
        end
        guess      = {lane0_count(edge_index + 1), 4'(sample_index)};
        tag_offset = longint'($floor(real'($signed(guess - tag)) / 16.0 + 0.5));
      end
      tag_offset_known = 1'b1;
    end
    if (winner_total[burst] != 0) begin
      check_winner_tag(index, tag, burst, earliest, latest);
      return;
    end
    offset = tag_offset_of(tag, burst, earliest, latest, tolerance);
    tags_checked++;
    if (offset == -2.0) begin
      fail($sformatf("packet %0d: lane 0 edges of its burst are no longer recorded for the tag check", index));
    end else if (offset < 0.0) begin
      fail($sformatf("packet %0d: tag %06h is not within %0.2f samples of the centre of lane 0 bit %0d to %0d of burst %0d (%0.2f within the bits)",
                     index, tag, tolerance, earliest, latest, burst,
                     tag_offset_of(tag, burst, earliest, latest, lane_ui(0, burst) / lane_period(0) * 8.0)));
    end else begin
      if (offset > tag_worst) begin
        tag_worst = offset;
      end
      if (first == 0 && offset > tag_worst_start) begin
        tag_worst_start = offset;
      end
      if ($test$plusargs("debug")) begin
        $display("TAG %0d burst %0d first %0d ui %0.3f offset %0.3f bound %0.3f", index, burst, first,
                 lane_ui(0, burst) / lane_period(0) * 16.0, offset, tolerance);
      end
    end
  endtask

  task automatic accept_packet(input int index, input logic error, input int generation);
    logic [31:0] flags;
    int          header;
    int          burst;
    int          first;
    int          lanes;
    real         estimate;
    bit          agreed;
    flags      = packet_words[packet_at[index]];
    header     = int'(packet_words[packet_at[index] + 1]);
    burst      = int'(packet_words[packet_at[index] + 2][31:16]);
    first      = int'(packet_words[packet_at[index] + 2][15:0]);
    lanes      = int'(packet_words[packet_at[index] + 3]);
    stream_generation = generation;
    packets_received++;
    if (flags[31]) begin
      return;
    end

    // The tag is the timebase, seen through the lane's synchronizer, at the start of the lane 0 word that holds
    // the DI row, which opened at most 10 lane cycles before that row.
    estimate = timebase_samples(data_start(0, burst) + (first / lanes) * 8.0 * lane_ui(0, burst));
    if ($test$plusargs("debug")) begin
      $display("packet %0d tag offset %0.1f cycles", index, (real'(received_tag) - estimate) / 16.0);
    end
    if (real'(received_tag) < estimate - 16.0 * 20.0 || real'(received_tag) > estimate) begin
      fail($sformatf("packet %0d: out_tag %0d, expected near %0.0f", index, received_tag, estimate));
    end
    check_tag(index, received_tag[23:0], burst, first, lanes);

    agreed = 1'b0;
    if (header >= 0 && header < HEADERS) begin
      keep_marked(header, received_trigger, received_tag, agreed);
    end
    if (header >= 0 && header < HEADERS && !agreed) begin
      if (received_trigger && header_fired[header] !== 1'b1) begin
        fail($sformatf("packet %0d marked out_trigger without its trig_valid before it", index));
      end
      if (!received_trigger && header_fired[header] === 1'b1) begin
        fail($sformatf("packet %0d not marked although its header raised trig_valid", index));
      end
      if (received_trigger && header_fired[header] === 1'b1 && header_tag[header] !== received_tag) begin
        fail($sformatf("packet %0d: out_tag %0d differs from trig_tag %0d", index, received_tag,
                       header_tag[header]));
      end
    end

    if (!error) begin
      for (int position = 0; position < received_count; position++) begin
        delivered_bits[(first + position) % lanes] += 8;
      end
    end
  endtask

  task automatic packet_done(input logic error);
    int generation;
    if ($test$plusargs("debug")) begin
      $display("%0.3f packet of %0d bytes error %0b trigger %0b tag %0d: %02h %02h %02h %02h .. %02h %02h %02h, next expected %0d",
               $realtime / 1000.0, received_count, error, received_trigger, received_tag, received[0], received[1],
               received[2], received[3], received[received_count - 3], received[received_count - 2],
               received[received_count - 1], expect_packet);
    end
    // Optional packets belong to bursts that a reset or an overflow may cut. Such a burst ends at the cut: the
    // packets before it leave whole, the one the cut falls in leaves as a prefix of its bytes with out_error, and
    // none after it leaves.
    for (int index = expect_packet; index < packet_total; index++) begin
      logic [31:0] flags;
      int          burst;
      flags = packet_words[packet_at[index]];
      burst = int'(packet_words[packet_at[index] + 2][31:16]);
      if ((received_count == packet_length(index) || (flags[27] && received_count > packet_length(index))) &&
          bytes_match(index, packet_length(index) < received_count ? packet_length(index) : received_count) &&
          error == flags[30] && stream_trigger_fits(index, received_trigger, generation)) begin
        if (flags[31] && burst == cut_burst) begin
          fail($sformatf("packet %0d of burst %0d leaves after its burst was cut", index, burst));
        end
        accept_packet(index, error, generation);
        expect_packet = index + 1;
        return;
      end
      if (flags[31] && error && received_count < packet_length(index) && bytes_match(index, received_count) &&
          stream_trigger_fits(index, received_trigger, generation)) begin
        if (burst == cut_burst) begin
          fail($sformatf("packet %0d of burst %0d leaves after its burst was cut", index, burst));
        end
        cut_burst     = burst;
        expect_packet = index + 1;
        return;
      end
      if (!flags[31]) begin
        break;
      end
      cut_burst = burst;
    end

    // Resynchronise: a packet found a few places ahead means the ones between are missing, a packet with the
    // expected header but other content is reported as wrong, anything else is an extra packet.
    for (int ahead = expect_packet; ahead < packet_total && ahead < expect_packet + 12; ahead++) begin
      if (received_count == packet_length(ahead) && bytes_match(ahead, received_count) &&
          error == packet_words[packet_at[ahead]][30] && stream_trigger_fits(ahead, received_trigger, generation)) begin
        for (int missing = expect_packet; missing < ahead; missing++) begin
          if (!packet_words[packet_at[missing]][31]) begin
            fail($sformatf("expected packet %0d of burst %0d is missing", missing,
                           packet_words[packet_at[missing] + 2][31:16]));
          end
        end
        accept_packet(ahead, error, generation);
        expect_packet = ahead + 1;
        return;
      end
    end
    if (expect_packet < packet_total) begin
      int next;
      next = expect_packet;
      while (next < packet_total - 1 && packet_words[packet_at[next]][31]) begin
        next++;
      end
      report_packet_mismatch(next, error);
      if (received_count >= 4 && bytes_match(next, 4)) begin
        expect_packet = next + 1;
      end
      return;
    end
    fail($sformatf("unexpected packet of %0d bytes after the last expected one", received_count));
  endtask

  // LOCK TIME FROM LANE_STATUS READS
  int  poll_sent = 0;
  int  poll_received = 0;
  int  poll_burst = 0;
  bit  lock_seen [4] = '{default: 1'b0};
  bit  poll_open = 1'b0;
  bit  poll_alike = 1'b0;
  real lock_worst_ui = 0.0;

  // The beat's tag gives the cycle in which its value was taken. The timebase starts 3 to 4 edges after the
  // core reset port rises, so that cycle is known to within one.
  task automatic poll_result(input logic [31:0] value, input logic [47:0] tag);
    real taken_early;
    real taken_late;
    real bound_ui;
    real lock_ui;
    real earliest;
    poll_received++;
    taken_early = core_release_ps + (tag / 16.0 + 3.0) * core_period_ps;
    taken_late  = taken_early + core_period_ps;

    // Lanes on one clock with the same samples run the same logic, so each read must show them alike.
    if (poll_alike) begin
      logic [3:0] active;
      logic [3:0] locked;
      active = value[7:4] & 4'(burst_lanes[poll_burst]);
      locked = value[11:8] & 4'(burst_lanes[poll_burst]);
      if ((active != 4'h0 && active != 4'(burst_lanes[poll_burst])) ||
          (locked != 4'h0 && locked != 4'(burst_lanes[poll_burst]))) begin
        fail($sformatf("LANE_STATUS %03h: lanes with the same clock and samples differ in burst %0d", value[11:0],
                       poll_burst));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (!burst_lanes[poll_burst][lane] || lock_seen[lane]) begin
        continue;
      end
      bound_ui = LOCK_BOUND_UI + (LOCK_LANE_CYCLES * lane_period(lane) + LOCK_CORE_CYCLES * core_period_ps) /
                 lane_ui(lane, poll_burst);
      if (value[8 + lane] && !value[4 + lane]) begin
        fail($sformatf("LANE_STATUS %03h shows lane %0d locked but not active", value[11:0], lane));
      end

      // No window can be balanced before the first one closes, at the first data transition after the sync's
      // three, and the lock then needs the lane's cycles and the crossing to reach the port. One more core
      // cycle covers the read's timing.
      earliest = window_end(lane, poll_burst) + LOCK_LANE_CYCLES * lane_period(lane) +
                 (LOCK_CORE_LEAST - 1) * core_period_ps;
      if ($test$plusargs("debug") && value[8 + lane] && window_end(lane, poll_burst) > 0.0) begin
        $display("LOCKWIN burst %0d lane %0d margin %0.2f ns", poll_burst, lane, (taken_late - earliest) / 1000.0);
      end
      if (value[8 + lane] && window_end(lane, poll_burst) > 0.0 && taken_late < earliest) begin
        fail($sformatf("lane %0d shows a lock in burst %0d at least %0.1f ns before one can follow its first window",
                       lane, poll_burst, (earliest - taken_late) / 1000.0));
      end
      if (value[8 + lane] && taken_late > sync_edge(lane, poll_burst)) begin
        lock_seen[lane] = 1'b1;
        lock_ui = (taken_late - sync_edge(lane, poll_burst)) / lane_ui(lane, poll_burst);
        $display("lock: burst %0d lane %0d locked in LANE_STATUS at most %0.1f UI after the sync's first edge (UI %0.1f ps)",
                 poll_burst, lane, lock_ui, lane_ui(lane, poll_burst));
        if (lock_ui > lock_worst_ui) begin
          lock_worst_ui = lock_ui;
        end
      end else if (!value[8 + lane] && (taken_early - sync_edge(lane, poll_burst)) / lane_ui(lane, poll_burst) > bound_ui) begin
        lock_seen[lane] = 1'b1;
        fail($sformatf("lane %0d not locked %0.1f UI after the sync's first edge, bound %0.1f UI", lane,
                       (taken_early - sync_edge(lane, poll_burst)) / lane_ui(lane, poll_burst), bound_ui));
      end
    end
  endtask

  task automatic close_poll();
    if (!poll_open) begin
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (burst_lanes[poll_burst][lane] && !lock_seen[lane]) begin
        fail($sformatf("lane %0d showed no lock in LANE_STATUS during burst %0d", lane, poll_burst));
      end
    end
    poll_open = 1'b0;
  endtask

  task automatic status_beat(input logic [7:0] address, input logic [31:0] value, input logic [47:0] tag);
    if (tag < last_status_tag || real'(tag) > timebase_samples($realtime) + 32.0) begin
      fail($sformatf("status beat tag %0d out of order or ahead of time", tag));
    end
    last_status_tag = tag;
    if (poll_received < poll_sent && address == 8'h27) begin
      poll_result(value, tag);
      return;
    end
    while (expect_status < status_total) begin
      logic [31:0] key;
      logic [31:0] expected;
      logic [31:0] mask;
      key      = status_words[3 * expect_status];
      expected = status_words[3 * expect_status + 1];
      mask     = status_words[3 * expect_status + 2];
      if (address == key[7:0] && ((value ^ expected) & mask) == 0) begin
        expect_status++;
        return;
      end
      fail($sformatf("status beat %0d: address %02h value %08h, expected address %02h value %08h mask %08h",
                     expect_status, address, value, key[7:0], expected, mask));
      expect_status++;
      return;
    end
    fail($sformatf("unexpected status beat: address %02h value %08h", address, value));
  endtask

  // Inputs change at the falling edge, so the beat on the outputs moves at the next rising edge when
  // out_ready is set here.
  always @(negedge core_clk) begin
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = 1'b0;
      default: out_ready = ($urandom % 256) < ready_share;
    endcase
    if (started && core_rst_n) begin
      if (held && (out_valid !== 1'b1 || out_data !== held_data ||
                   {out_sop, out_eop, out_bytes, out_error, out_trigger, out_status, out_tag} !== held_control)) begin
        fail($sformatf("output beat changed while out_ready was low: valid %0b data %016h to %016h, control %014h to %014h",
                       out_valid, held_data, out_data, held_control,
                       {out_sop, out_eop, out_bytes, out_error, out_trigger, out_status, out_tag}));
      end
      held         = out_valid === 1'b1 && out_ready === 1'b0;
      held_data    = out_data;
      held_control = {out_sop, out_eop, out_bytes, out_error, out_trigger, out_status, out_tag};

      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        if ($isunknown({out_data, out_sop, out_eop, out_bytes, out_error, out_trigger, out_status, out_tag})) begin
          fail("unknown bits in an output beat");
        end else if (out_status) begin
          if (receiving) begin
            fail("status beat inside a packet");
          end
          if (!out_sop || !out_eop || out_bytes != 4'd8 || out_data[63:40] != '0) begin
            fail("status beat with wrong sop, eop, out_bytes or padding");
          end
          if ($test$plusargs("debug")) $display("%0.3f status %02h %08h", $realtime/1000.0, out_data[39:32], out_data[31:0]);
          status_beat(out_data[39:32], out_data[31:0], out_tag);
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
          if (out_bytes == 4'd0 || out_bytes > 4'd8) begin
            fail($sformatf("out_bytes %0d", out_bytes));
          end else if (out_bytes < 4'd8 && (out_data >> (8 * int'(out_bytes))) != '0) begin
            fail($sformatf("out_data %016h not zero above its %0d bytes", out_data, out_bytes));
          end
          if (out_error && !out_eop) begin
            fail("out_error on a beat without eop");
          end
          for (int position = 0; position < int'(out_bytes) && position < 8; position++) begin
            if (received_count < 65536) begin
              received[received_count] = out_data[8 * position +: 8];
            end
            received_count++;
          end
          if (out_eop && receiving) begin
            receiving = 1'b0;
            packet_done(out_error);
          end
        end
      end
    end else begin
      held      = 1'b0;
      receiving = 1'b0;
    end
  end

  // TRIGGER CHECK
  // Near a slot commit a header may meet either set, so one trigger can fit more than one header (a header
  // silent under the old set, or the next one under the new set). Every assignment of triggers to headers that
  // the rules allow is kept, and later triggers and the packets' out_trigger marks drop the ones they contradict.
  // Fires stay open until one assignment is left.
  localparam int ASSIGNMENTS = 64;
  localparam int OPEN_FIRES  = 64;

  int          expect_header = 0;
  int          trigger_generation = 0;
  int          assignment_total = 1;
  int          assignment_header     [ASSIGNMENTS] = '{default: 0};
  int          assignment_generation [ASSIGNMENTS] = '{default: 0};
  int          open_total            [ASSIGNMENTS] = '{default: 0};
  int          open_header           [ASSIGNMENTS][OPEN_FIRES];
  logic [47:0] open_tag              [ASSIGNMENTS][OPEN_FIRES];
  real         open_time             [ASSIGNMENTS][OPEN_FIRES];
  int          next_total = 0;
  int          next_header           [ASSIGNMENTS];
  int          next_generation       [ASSIGNMENTS];
  int          next_open_total       [ASSIGNMENTS];
  int          next_open_header      [ASSIGNMENTS][OPEN_FIRES];
  logic [47:0] next_open_tag         [ASSIGNMENTS][OPEN_FIRES];
  real         next_open_time        [ASSIGNMENTS][OPEN_FIRES];
  int          assignments_worst = 1;
  real commit_time [16];              // slot set of generation g + 1 takes effect at commit_time[g]
  int  commits = 0;
  int  triggers_seen = 0;
  real latency_worst = 0.0;

  function automatic real header_capture(input int header);
    int  burst;
    int  first;
    int  lanes;
    real latest;
    real done;
    burst  = int'(header_words[3 * header + 1][31:16]);
    first  = int'(header_words[3 * header + 1][15:0]);
    lanes  = int'(header_words[3 * header + 2][7:0]);
    latest = 0.0;

    // A held header counts from the word holding the bit that released it.
    if (header_words[3 * header + 2][8]) begin
      int lane;
      int position;
      lane     = int'(header_words[3 * header + 2][10:9]);
      position = int'(header_words[3 * header + 2][31:11]);
      return capture_edge(lane, data_start(lane, burst) + (position + 1) * lane_ui(lane, burst) - 0.001);
    end
    for (int offset = 0; offset < 4; offset++) begin
      int lane;
      int row;
      lane = (first + offset) % lanes;
      row  = (first + offset) / lanes;
      done = data_start(lane, burst) + (row + 1) * 8.0 * lane_ui(lane, burst);
      done = capture_edge(lane, done - 0.001);
      if (done > latest) begin
        latest = done;
      end
    end
    return latest;
  endfunction

  // Deskew hold: spread of the times at which the lanes' first words close (32 bits or 10 lane cycles).
  function automatic int deskew_hold(input int burst, input int lanes);
    real earliest;
    real latest;
    real close;
    earliest = 1.0e30;
    latest   = 0.0;
    for (int lane = 0; lane < lanes; lane++) begin
      close = data_start(lane, burst) + 32.0 * lane_ui(lane, burst);
      if (close > data_start(lane, burst) + 10.0 * lane_period(lane)) begin
        close = data_start(lane, burst) + 10.0 * lane_period(lane);
      end
      close = capture_edge(lane, close);
      earliest = close < earliest ? close : earliest;
      latest   = close > latest ? close : latest;
    end
    return int'($ceil((latest - earliest) / core_period_ps));
  endfunction

  task automatic fire(input int header, input logic [47:0] tag, input real t);
    real latency;
    int  limit;
    int  lanes;
    header_fired[header] = 1'b1;
    header_tag[header]   = tag;
    triggers_seen++;
    if (header_words[3 * header][31]) begin
      return;
    end
    lanes   = int'(header_words[3 * header + 2][7:0]);
    latency = (t - header_capture(header)) / core_period_ps;
    limit   = LATENCY_CYCLES + deskew_hold(int'(header_words[3 * header + 1][31:16]), lanes);
    if ($test$plusargs("debug")) begin
      $display("%0.3f trigger of header %0d, %0.1f cycles after its header word", t / 1000.0, header, latency);
    end
    if (latency > latency_worst) begin
      latency_worst = latency;
    end
    if (latency > limit) begin
      fail($sformatf("trigger of header %0d came %0.1f core cycles after its header word, limit %0d", header,
                     latency, limit));
    end
  endtask

  // Headers around a slot commit: one whose trigger comes in or before the commit cycle sees the old set, one
  // whose trigger comes more than 8 cycles after it the new set, and between the two either.
  function automatic bit old_set_allowed(input int generation, input real t);
    return generation >= commits || t <= commit_time[generation] + 8.0 * core_period_ps;
  endfunction

  function automatic bit new_set_allowed(input int generation, input real t);
    return generation < commits && t > commit_time[generation];
  endfunction

  // A trigger that fits a header's slots under a set it may have met
  function automatic bit trigger_fits(input int header, input int current, input logic [7:0] slot, input real t,
                                      output int generation);
    logic [31:0] flags;
    int          base;
    bit          straddle;
    flags    = header_words[3 * header];
    base     = int'(flags[23:16]);
    straddle = flags[15:8] != flags[7:0];
    if (current <= base && slot == flags[15:8] && flags[15:8] != 0 &&
        (!straddle || old_set_allowed(base, t))) begin
      generation = base;
      return 1'b1;
    end
    if (current <= base + 1 && slot == flags[7:0] && flags[7:0] != 0 &&
        (!straddle || new_set_allowed(base, t))) begin
      generation = base + 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // A header that raised no trigger: its trigger would have come between its header word and the latency limit
  // after it, which bounds the slot set it can have met.
  function automatic bit silence_fits(input int header, input int current, output int generation);
    logic [31:0] flags;
    int          base;
    bit          straddle;
    flags    = header_words[3 * header];
    base     = int'(flags[23:16]);
    straddle = flags[15:8] != flags[7:0];
    generation = current;
    if (flags[31]) begin
      return 1'b1;
    end
    if (current <= base && flags[15:8] == 0 &&
        (!straddle || old_set_allowed(base, header_capture(header)))) begin
      generation = base;
      return 1'b1;
    end
    if (current <= base + 1 && flags[7:0] == 0 &&
        (!straddle || new_set_allowed(base, header_capture(header) + (LATENCY_CYCLES + 8) * core_period_ps))) begin
      generation = base + 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic add_assignment(input int from, input int header, input int generation, input logic [47:0] tag,
                                input real t);
    int count;
    if (next_total == ASSIGNMENTS) begin
      fail($sformatf("trigger check: more than %0d assignments of triggers to headers stay open", ASSIGNMENTS));
      return;
    end
    count = open_total[from];
    if (count == OPEN_FIRES) begin
      fail($sformatf("trigger check: more than %0d triggers stay unassigned", OPEN_FIRES));
      return;
    end
    for (int index = 0; index < count; index++) begin
      next_open_header[next_total][index] = open_header[from][index];
      next_open_tag[next_total][index]    = open_tag[from][index];
      next_open_time[next_total][index]   = open_time[from][index];
    end
    next_open_header[next_total][count] = header;
    next_open_tag[next_total][count]    = tag;
    next_open_time[next_total][count]   = t;
    next_open_total[next_total]         = count + 1;
    next_header[next_total]             = header + 1;
    next_generation[next_total]         = generation;
    next_total++;
  endtask

  // Walks one assignment forward to the headers the trigger fits. A header that cannot have raised it within the
  // latency limit (and 16 cycles more for skew) is first tried as one that raised no trigger.
  task automatic advance(input int from, input logic [7:0] slot, input logic [47:0] tag, input real t,
                         output int stop_header, output int stop_generation);
    int header;
    int generation;
    header     = assignment_header[from];
    generation = assignment_generation[from];
    while (header < header_total) begin
      bit late;
      bit fires;
      bit silent;
      int fire_generation;
      int silent_generation;
      late   = (t - header_capture(header)) / core_period_ps > LATENCY_CYCLES + 16;
      fires  = trigger_fits(header, generation, slot, t, fire_generation);
      silent = silence_fits(header, generation, silent_generation);
      if (fires && (!late || !silent)) begin
        add_assignment(from, header, fire_generation, tag, t);
        if (!silent || header_words[3 * header][15:8] == header_words[3 * header][7:0]) begin
          stop_header     = header;
          stop_generation = fire_generation;
          return;
        end
      end
      if (!silent) begin
        break;
      end
      generation = silent_generation;
      header++;
    end
    stop_header     = header;
    stop_generation = generation;
  endtask

  task automatic take_assignments();
    assignment_total = next_total;
    for (int index = 0; index < next_total; index++) begin
      assignment_header[index]     = next_header[index];
      assignment_generation[index] = next_generation[index];
      open_total[index]            = next_open_total[index];
      for (int fire_index = 0; fire_index < next_open_total[index]; fire_index++) begin
        open_header[index][fire_index] = next_open_header[index][fire_index];
        open_tag[index][fire_index]    = next_open_tag[index][fire_index];
        open_time[index][fire_index]   = next_open_time[index][fire_index];
      end
    end
    if (assignment_total > assignments_worst) begin
      assignments_worst = assignment_total;
    end
    if (assignment_total == 1) begin
      settle(0);
    end
  endtask

  // Applies the open fires of one assignment, which becomes the only one.
  task automatic settle(input int chosen);
    for (int index = 0; index < open_total[chosen]; index++) begin
      fire(open_header[chosen][index], open_tag[chosen][index], open_time[chosen][index]);
    end
    assignment_header[0]     = assignment_header[chosen];
    assignment_generation[0] = assignment_generation[chosen];
    open_total[0]            = 0;
    assignment_total         = 1;
    expect_header            = assignment_header[0];
    trigger_generation       = assignment_generation[0];
  endtask

  task automatic trigger_event(input logic [7:0] slot, input logic [47:0] tag, input real t);
    int stop_header;
    int stop_generation;
    int first_stop;
    int first_generation;
    next_total = 0;
    for (int from = 0; from < assignment_total; from++) begin
      advance(from, slot, tag, t, stop_header, stop_generation);
      if (from == 0) begin
        first_stop       = stop_header;
        first_generation = stop_generation;
      end
    end
    if (next_total > 0) begin
      take_assignments();
      return;
    end

    // No assignment fits: report against the first one and go on past the header it stopped at.
    if (first_stop < header_total) begin
      fail($sformatf("trigger with slots %02h, expected header %0d with slots %02h or %02h", slot, first_stop,
                     header_words[3 * first_stop][15:8], header_words[3 * first_stop][7:0]));
      first_stop++;
    end else begin
      fail($sformatf("unexpected trigger with slots %02h", slot));
    end
    assignment_header[0]     = first_stop;
    assignment_generation[0] = first_generation;
    settle(0);
  endtask

  function automatic bit fired_in(input int assignment, input int header, output logic [47:0] tag);
    for (int index = 0; index < open_total[assignment]; index++) begin
      if (open_header[assignment][index] == header) begin
        tag = open_tag[assignment][index];
        return 1'b1;
      end
    end
    tag = header_tag[header];
    return header_fired[header] === 1'b1;
  endfunction

  // A packet's mark drops the assignments that disagree with it. Returns 0, leaving them all, when none agrees.
  task automatic keep_marked(input int header, input logic trigger, input logic [47:0] tag, output bit agreed);
    logic [47:0] fired_tag;
    bit          fired;
    next_total = 0;
    for (int from = 0; from < assignment_total; from++) begin
      fired = fired_in(from, header, fired_tag);
      if (fired == trigger && (!trigger || fired_tag === tag)) begin
        next_header[next_total]     = assignment_header[from];
        next_generation[next_total] = assignment_generation[from];
        next_open_total[next_total] = open_total[from];
        for (int index = 0; index < open_total[from]; index++) begin
          next_open_header[next_total][index] = open_header[from][index];
          next_open_tag[next_total][index]    = open_tag[from][index];
          next_open_time[next_total][index]   = open_time[from][index];
        end
        next_total++;
      end
    end
    agreed = next_total > 0;
    if (agreed) begin
      take_assignments();
    end else if (assignment_total > 1) begin
      settle(0);
    end
  endtask

  always @(negedge core_clk) begin
    if (started && core_rst_n && trig_valid === 1'b1) begin
      if ($isunknown({trig_slot, trig_tag})) begin
        fail("unknown trig_slot or trig_tag");
      end else begin
        trigger_event(trig_slot, trig_tag, $realtime - core_period_ps / 2.0);
      end
    end
  end

  // TRIGGER OUTPUTS BETWEEN TRIGGERS
  // trig_slot and trig_tag keep the values of the last trigger until the next one.
  bit          trigger_known = 1'b0;
  logic [7:0]  trigger_slot_last;
  logic [47:0] trigger_tag_last;

  always @(negedge core_clk) begin
    #1;
    if (!core_rst_n) begin
      trigger_known = 1'b0;
    end else if (trig_valid === 1'b1) begin
      trigger_known     = 1'b1;
      trigger_slot_last = trig_slot;
      trigger_tag_last  = trig_tag;
    end else if (trigger_known && (trig_slot !== trigger_slot_last || trig_tag !== trigger_tag_last)) begin
      fail($sformatf("trig_slot %02h or trig_tag %0d changed between triggers, last %02h and %0d", trig_slot, trig_tag,
                     trigger_slot_last, trigger_tag_last));
      trigger_known = 1'b0;
    end
  end

  // CFG_READY IN EVERY CYCLE
  // The decoder takes no word while it answers a read, and the input buffer holds two words. So cfg_ready must be
  // low once two words wait behind a read's last word while more than the output stage's two beats of its answer
  // are still to leave the port. With no answer outstanding it must be high, from a few cycles after the last
  // answer's last beat, or after a read of no registers, which also holds the decoder for a cycle. The first cycles after a core reset are not judged. After a core reset the words up to and
  // including the next cfg_last are dropped.
  localparam int READY_SETTLE_CYCLES = 8;
  localparam int READY_SLACK_CYCLES  = 3;
  localparam int BUFFER_WORDS = 2;
  localparam int OUTPUT_BEATS = 2;
  localparam int READS = 64;

  int     read_beats [READS];           // beats of each read still to leave the port, oldest first
  longint read_last  [READS];           // words accepted up to and including each read's last word
  int     reads_open = 0;
  longint words_taken = 0;
  bit     packet_open = 1'b0;
  bit     dropping = 1'b1;
  bit     packet_read = 1'b0;
  int     packet_count = 0;
  longint ready_from = 0;

  always @(negedge core_clk) begin
    #1;
    if (!core_rst_n || !started) begin
      reads_open  = 0;
      packet_open = 1'b0;
      dropping    = 1'b1;
      ready_from  = core_cycles + READY_SETTLE_CYCLES;
    end else begin
      if (core_cycles >= ready_from) begin
        if (reads_open > 0 && read_beats[0] > OUTPUT_BEATS && words_taken - read_last[0] >= BUFFER_WORDS &&
            cfg_ready !== 1'b0) begin
          fail($sformatf("cfg_ready %b with %0d words behind a read whose %0d status beats are still to come",
                         cfg_ready, words_taken - read_last[0], read_beats[0]));
        end
        if (reads_open == 0 && cfg_ready !== 1'b1) begin
          fail($sformatf("cfg_ready %b with no read answer outstanding", cfg_ready));
        end
      end

      // Events at the next rising edge
      if (out_valid === 1'b1 && out_ready === 1'b1 && out_status === 1'b1 && reads_open > 0) begin
        read_beats[0]--;
        if (read_beats[0] == 0) begin
          for (int index = 1; index < reads_open; index++) begin
            read_beats[index - 1] = read_beats[index];
            read_last[index - 1]  = read_last[index];
          end
          reads_open--;
          if (reads_open == 0) begin
            ready_from = core_cycles + READY_SLACK_CYCLES;
          end
        end
      end
      if ($test$plusargs("debug") && cfg_valid === 1'b1) begin
        $display("%0.3f cfg word %08h last %b ready %b", $realtime / 1000.0, cfg_data, cfg_last, cfg_ready);
      end
      if (cfg_valid === 1'b1 && cfg_ready === 1'b1) begin
        words_taken++;
        if (!dropping && !packet_open) begin
          packet_open  = 1'b1;
          packet_read  = cfg_data[31:28] == 4'h2;
          packet_count = int'(cfg_data[23:16]);
        end
        if (cfg_last === 1'b1) begin
          if (!dropping && packet_read && packet_count > 0 && reads_open < READS) begin
            read_beats[reads_open] = packet_count;
            read_last[reads_open]  = words_taken;
            reads_open++;
          end else if (!dropping && packet_read) begin
            ready_from = core_cycles + BUFFER_WORDS + READY_SLACK_CYCLES;
          end
          dropping    = 1'b0;
          packet_open = 1'b0;
        end
      end
    end
  end

  // CONFIGURATION PORT
  // Called at a falling edge. The word moves at the next rising edge on which cfg_ready is high, and the
  // task returns at the falling edge after it.
  task automatic cfg_word(input logic [31:0] data, input logic last, input bit raw, output real accepted);
    cfg_valid = 1'b1;
    cfg_data  = data;
    cfg_last  = last;
    while (!raw && cfg_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    accepted = $realtime + core_period_ps / 2.0;
    @(negedge core_clk);
  endtask

  task automatic cfg_idle();
    cfg_valid = 1'b0;
    cfg_last  = 1'b0;
  endtask

  task automatic send_read(input logic [7:0] address, output real accepted);
    cfg_word({4'h2, 4'h0, 8'd1, 8'h00, address}, 1'b1, 1'b0, accepted);
    cfg_idle();
  endtask

  // RESETS
  task automatic release_after(input int domain, input real length);
    #(length);
    if (domain == 0) begin
      core_rst_n       = 1'b1;
      core_release_ps  = $realtime;
      last_status_tag  = '0;
      tag_offset_known = 1'b0;
    end else begin
      lane_rst_n[domain - 1] = 1'b1;
    end
  endtask

  task automatic apply_reset(input logic [7:0] domains, input int cycles, input real phase, input bit access,
                             input bit background);
    real accepted;
    real slowest;
    #(phase);
    if (domains[0]) begin
      core_rst_n     = 1'b0;
      core_assert_ps = $realtime;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (domains[lane + 1]) begin
        lane_rst_n[lane] = 1'b0;
      end
    end
    // Each reset lasts the given number of cycles of the slowest clock of its domain's logic: a lane
    // reset covers its lane_clk and core_clk, the core reset covers core_clk and every lane_clk.
    slowest = core_period_ps;
    for (int lane = 0; lane < 4; lane++) begin
      slowest = lane_period(lane) > slowest ? lane_period(lane) : slowest;
    end
    fork
      if (domains[0]) release_after(0, cycles * slowest);
      if (domains[1]) release_after(1, cycles * (lane_period(0) > core_period_ps ? lane_period(0) : core_period_ps));
      if (domains[2]) release_after(2, cycles * (lane_period(1) > core_period_ps ? lane_period(1) : core_period_ps));
      if (domains[3]) release_after(3, cycles * (lane_period(2) > core_period_ps ? lane_period(2) : core_period_ps));
      if (domains[4]) release_after(4, cycles * (lane_period(3) > core_period_ps ? lane_period(3) : core_period_ps));
    join_none
    if (background) begin
      @(negedge core_clk);
      return;
    end
    wait (core_rst_n === 1'b1 && lane_rst_n === 4'hF);

    // The access after a core reset is presented before the first rising edge after the release, and
    // cfg_ready must rise in the first cycle after the reset ends, 3 to 4 edges after the release.
    if (domains[0]) begin
      started = 1'b1;
      if (access) begin
        send_read(8'h00, accepted);
        if (accepted - core_release_ps > 6.0 * core_period_ps) begin
          fail($sformatf("first configuration word after a core reset taken %0.1f cycles after the release",
                         (accepted - core_release_ps) / core_period_ps));
        end
        return;
      end
    end
    @(negedge core_clk);
  endtask

  // COMMAND INTERPRETER
  int pc = 0;

  function automatic logic [31:0] next_word();
    pc++;
    return commands[pc - 1];
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  function automatic bit packets_through(input int target);
    for (int index = expect_packet; index < target; index++) begin
      if (!packet_words[packet_at[index]][31]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run_burst(input logic [3:0] mask);
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] ui_fs;
      logic [31:0] delay_fs;
      logic [31:0] flags;
      logic [31:0] lengths;
      logic [31:0] leads;
      int          count;
      if (!mask[lane]) begin
        continue;
      end
      ui_fs    = next_word();
      delay_fs = next_word();
      flags    = next_word();
      lengths  = next_word();
      leads    = next_word();
      count    = int'(next_word());
      case (lane)
        0: u_lane0.push_burst(burst_count, ui_fs / 1000.0, delay_fs / 1000.0, int'(flags[15:0]), int'(flags[23:16]),
                              lengths[15:0] * 10.0, leads[15:0] * 10.0, lengths[31:16] * 10.0, leads[31:16] * 10.0);
        1: u_lane1.push_burst(burst_count, ui_fs / 1000.0, delay_fs / 1000.0, int'(flags[15:0]), int'(flags[23:16]),
                              lengths[15:0] * 10.0, leads[15:0] * 10.0, lengths[31:16] * 10.0, leads[31:16] * 10.0);
        2: u_lane2.push_burst(burst_count, ui_fs / 1000.0, delay_fs / 1000.0, int'(flags[15:0]), int'(flags[23:16]),
                              lengths[15:0] * 10.0, leads[15:0] * 10.0, lengths[31:16] * 10.0, leads[31:16] * 10.0);
        default: u_lane3.push_burst(burst_count, ui_fs / 1000.0, delay_fs / 1000.0, int'(flags[15:0]),
                                    int'(flags[23:16]), lengths[15:0] * 10.0, leads[15:0] * 10.0,
                                    lengths[31:16] * 10.0, leads[31:16] * 10.0);
      endcase
      for (int index = 0; index < count; index += 4) begin
        logic [31:0] word;
        word = next_word();
        for (int part = 0; part < 4 && index + part < count; part++) begin
          case (lane)
            0: u_lane0.push_byte(word[8 * part +: 8]);
            1: u_lane1.push_byte(word[8 * part +: 8]);
            2: u_lane2.push_byte(word[8 * part +: 8]);
            default: u_lane3.push_byte(word[8 * part +: 8]);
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
    burst_lanes[burst_count] = int'(mask);
    burst_count++;
  endtask

  task automatic run_sequence(input logic [3:0] mask, input int count);
    int first;
    first = pc;
    for (int lane = 0; lane < 4; lane++) begin
      if (!mask[lane]) begin
        continue;
      end
      pc = first;
      case (lane)
        0: u_lane0.push_sequence(count);
        1: u_lane1.push_sequence(count);
        2: u_lane2.push_sequence(count);
        default: u_lane3.push_sequence(count);
      endcase
      for (int step = 0; step < count; step++) begin
        logic [31:0] word;
        word = next_word();
        case (lane)
          0: u_lane0.push_step(word);
          1: u_lane1.push_step(word);
          2: u_lane2.push_step(word);
          default: u_lane3.push_step(word);
        endcase
      end
      case (lane)
        0: u_lane0.close_item();
        1: u_lane1.close_item();
        2: u_lane2.close_item();
        default: u_lane3.close_item();
      endcase
    end
    pc = first + count;
  endtask

  task automatic run_poll(input int cycles, input int interval, input bit alike);
    real    accepted;
    longint stop;
    close_poll();
    poll_open  = 1'b1;
    poll_alike = alike;
    poll_burst = burst_count - 1;
    lock_seen  = '{default: 1'b0};
    stop = core_cycles + cycles;
    while (core_cycles < stop) begin
      send_read(8'h27, accepted);
      poll_sent++;
      wait_cycles(interval - 1);
    end
  endtask

  task automatic drain(input int packets, input int beats);
    longint limit;
    limit = core_cycles + 10000;
    while (!(packets_through(packets) && expect_status >= beats && poll_received == poll_sent && !receiving)) begin
      @(negedge core_clk);
      if (core_cycles > limit) begin
        // Report what is missing and go on with the next part of the case.
        fail($sformatf("output did not drain: packet %0d of %0d, status %0d of %0d", expect_packet, packets,
                       expect_status, beats));
        for (int index = expect_packet; index < packets; index++) begin
          if (!packet_words[packet_at[index]][31]) begin
            fail($sformatf("expected packet %0d of burst %0d never came", index,
                           packet_words[packet_at[index] + 2][31:16]));
          end
        end
        expect_packet = packets > expect_packet ? packets : expect_packet;
        expect_status = beats > expect_status ? beats : expect_status;
        poll_received = poll_sent;
        break;
      end
    end
    close_poll();
  endtask

  task automatic interpret();
    logic [31:0] word;
    logic [7:0]  opcode;
    logic [23:0] argument;
    real         accepted;
    pc = 0;
    forever begin
      word     = next_word();
      opcode   = word[31:24];
      argument = word[23:0];
      case (opcode)
        END: return;
        CFG: begin
          for (int index = 0; index < int'(argument[7:0]); index++) begin
            if (argument[8 + CFG_GAPS]) begin
              cfg_idle();
              wait_cycles($urandom % 3);
            end
            cfg_word(next_word(), index == int'(argument[7:0]) - 1 && !argument[8 + CFG_NO_LAST],
                     argument[8 + CFG_RAW], accepted);
          end
          cfg_idle();
          if (argument[8 + CFG_COMMIT]) begin
            commit_time[commits] = accepted + 2.0 * core_period_ps;
            if ($test$plusargs("debug")) begin
              $display("%0.3f slot set %0d committed", commit_time[commits] / 1000.0, commits + 1);
            end
            commits++;
          end
        end
        BURST: run_burst(argument[3:0]);
        WAIT_LANES: begin
          longint limit;
          limit = core_cycles + 30000;
          do begin
            @(negedge core_clk);
            if (core_cycles > limit) begin
              fail("lane transmitters did not finish");
              finish_run();
            end
          end while (!lanes_idle());
        end
        WAIT: wait_cycles(int'(argument));
        DRAIN: drain(int'(argument), int'(next_word()));
        READY: begin
          ready_mode  = int'(argument[7:0]);
          ready_share = int'(argument[15:8]);
        end
        RESET: begin
          logic [31:0] cycles;
          logic [31:0] phase;
          cycles = next_word();
          phase  = next_word();
          apply_reset(argument[7:0], int'(cycles), phase / 1000.0, argument[8], argument[9]);
        end
        LANE_CLOCK: begin
          logic [31:0] ppm;
          logic [31:0] phase;
          ppm   = next_word();
          phase = next_word();
          case (argument[1:0])
            2'd0: u_lane0.set_clock($signed(ppm) / 10.0, phase / 1000.0);
            2'd1: u_lane1.set_clock($signed(ppm) / 10.0, phase / 1000.0);
            2'd2: u_lane2.set_clock($signed(ppm) / 10.0, phase / 1000.0);
            default: u_lane3.set_clock($signed(ppm) / 10.0, phase / 1000.0);
          endcase
        end
        LP_SEQUENCE: run_sequence(argument[3:0], int'(argument[15:8]));
        POLL: run_poll(int'(argument[15:0]), int'(argument[22:16]), argument[23]);
        QUIET: begin
          quiet_until = core_cycles + argument;
          wait_cycles(int'(argument));
        end
        WINNER: begin
          if (argument[8]) begin
            sweeps++;
          end
          if (argument[7:0] > STARTS) begin
            fail($sformatf("winner command with %0d run starts, at most %0d", argument[7:0], STARTS));
            return;
          end
          winner_sweep[burst_count] = sweeps;
          winner_total[burst_count] = argument[7:0];
          for (int start = 0; start < int'(argument[7:0]); start++) begin
            winner_centre[burst_count][start] = int'(next_word());
          end
        end
        TEST_CLOCK: begin
          // test_mode may change only while every reset is asserted.
          core_rst_n     = 1'b0;
          core_assert_ps = $realtime;
          lane_rst_n     = 4'h0;
          wait_cycles(4);
          functional_period_ps = core_period_ps;
          test_mode            = 1'b1;
          core_period_ps       = real'(argument);
          wait_cycles(4);
        end
        default: begin
          fail($sformatf("unknown command %08h at word %0d", word, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // RESULTS
  task automatic finish_run();
    real    rate;
    real    time_ps;
    real    line_gbps;
    for (int index = expect_packet; index < packet_total; index++) begin
      if (!packet_words[packet_at[index]][31]) begin
        fail($sformatf("expected packet %0d of burst %0d never came", index,
                       packet_words[packet_at[index] + 2][31:16]));
      end
    end
    for (int index = expect_status; index < status_total; index++) begin
      fail($sformatf("expected status beat %0d (address %02h) never came", index, status_words[3 * index][7:0]));
    end
    if ($test$plusargs("debug")) begin
      $display("at most %0d assignments of triggers to headers were open at once", assignments_worst);
    end
    settle(0);
    for (int index = expect_header; index < header_total; index++) begin
      logic [31:0] flags;
      flags = header_words[3 * index];
      if (!flags[31] && !(trigger_generation <= int'(flags[23:16]) && flags[15:8] == 0) &&
          !(trigger_generation <= int'(flags[23:16]) + 1 && flags[7:0] == 0)) begin
        fail($sformatf("header %0d raised no trigger, expected slots %02h", index, flags[15:8]));
      end
    end

    line_gbps = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      time_ps = 0.0;
      for (int burst = 0; burst < burst_count; burst++) begin
        if (burst_lanes[burst][lane]) begin
          time_ps += lane_bytes(lane, burst) * 8.0 * lane_ui(lane, burst);
        end
      end
      if (time_ps > 0.0) begin
        rate = delivered_bits[lane] * 1000.0 / time_ps;
        $display("lane %0d: %0d bits delivered intact in %0.1f ns of burst time, %0.4f Gb/s", lane,
                 delivered_bits[lane], time_ps / 1000.0, rate);
        line_gbps += rate;
      end
    end
    $display("%0d packets, %0d triggers, %0d status beats, %0d bursts, %0d core cycles", packets_received,
             triggers_seen, expect_status, burst_count, core_cycles);
    if (test == "workload") begin
      $display("FIGURE line_gbps %0.3f", line_gbps);
    end
    // Each figure comes from the run made for it. Sign-off takes a figure from the first run that prints it.
    $display("worst lock seen %0.1f UI, worst trigger latency %0.1f core cycles", lock_worst_ui, latency_worst);
    $display("%0d packet tags checked, worst %0.2f samples from the eye centre, %0.2f in SOT words", tags_checked,
             tag_worst, tag_worst_start);
    if (winner_tags != 0) begin
      $display("%0d packet tags checked against the exact winner", winner_tags);
    end
    if (test == "rates") begin
      $display("FIGURE lock_ui %0.1f", lock_worst_ui);
    end
    if (test == "latency") begin
      $display("FIGURE trigger_latency_cycles %0.1f", latency_worst);
    end
    $display("FIGURE cycles %0d", core_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    real timeout_us;
    timeout_us = 120.0;
    void'($value$plusargs("timeout_us=%f", timeout_us));
    fork
      begin
        #(timeout_us * 1.0e6);
        fail($sformatf("watchdog: run longer than %0.0f us", timeout_us));
        finish_run();
      end
    join_none
    load_case();
    @(negedge core_clk);
    interpret();
    wait_cycles(300);
    finish_run();
  end

endmodule
