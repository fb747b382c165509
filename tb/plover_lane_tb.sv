// Partition bench of plover_lane at a chosen tracker count, one line model on its lane.
module plover_lane_tb #(
  parameter int TRACKERS = 3
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam real CORE_PERIOD_PS = 711.0;
  localparam real SAMPLE_PS = 711.0 / 16.0;      // nominal sample, the unit of the configured UI
  localparam int  BURST_RECORDS = 1024;          // the line model's burst record
  localparam int  EDGES = 8192;
  localparam int  ALIGN_START = 6;               // line model flags
  localparam int  JITTER = 2;
  localparam int  FULL_JITTER = 8;               // half a sample, in sixteenths
  localparam int  SHOWN_BITS = 48;               // bits shown in a miss line

  // The SOT word's first bit: the winner starts within start_bound_ui() of the centre of the group's samples,
  // which lies within half a sample of the eye centre, and the nearest sample to its centre is taken. Whole
  // samples at the group's ends add an eighth of a sample.
  localparam real START_MARGIN_SAMPLES = 1.125;

  // The port's burst_locked follows the lane's status register within 4 lane and 5 core cycles.
  localparam int LOCK_LANE_CYCLES = 4;
  localparam int LOCK_CORE_CYCLES = 5;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;

  initial begin
    #500;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD_PS / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD_PS / 2.0);
    end
  end

  // TIMEBASE
  logic [19:0] time_count = '0;
  logic [19:0] tb_gray = '0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      time_count <= '0;
      tb_gray    <= '0;
    end else begin
      time_count <= time_count + 20'd1;
      tb_gray    <= time_count ^ (time_count >> 1);
    end
  end

  // DUT
  logic        lane_clk;
  wire  [15:0] hs;
  wire         lp_dp;
  wire         lp_dn;
  logic [31:0] set_data = 32'hA0362500;
  logic        set_req = 1'b0;
  logic        set_ack;
  logic        word_valid;
  logic [63:0] word_data;
  logic        lane_ready;
  logic        burst_active;
  logic        burst_locked;
  logic        burst_error;
  logic [15:0] scan_out;

  plover_lane #(
    .TRACKERS (TRACKERS)
  ) dut (
    .lane_clk     (lane_clk),
    .lane_rst_n   (lane_rst_n),
    .hs           (hs),
    .lp_dp        (lp_dp),
    .lp_dn        (lp_dn),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .tb_gray      (tb_gray),
    .set_data     (set_data),
    .set_req      (set_req),
    .set_ack      (set_ack),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .lane_ready   (lane_ready),
    .burst_active (burst_active),
    .burst_locked (burst_locked),
    .burst_error  (burst_error),
    .test_clk     (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // LINE
  // The line model clocks the lane in every test. The edge driver below takes over its samples and LP state for
  // the bursts that need single edges placed. The model draws its jitter from the item, the bit and the lane
  // number, and the bench rewinds it to item 0 before every burst, so a burst that must differ from the last in its
  // jitter is sent under another lane number.
  logic [15:0] model_hs;
  logic        model_lp_dp;
  logic        model_lp_dn;
  int          line_lane = 0;
  bit          edges_drive = 1'b0;
  logic [15:0] edge_hs = '0;
  logic        edge_lp_dp = 1'b1;
  logic        edge_lp_dn = 1'b1;

  plover_tb_lane u_line (.lane_number(line_lane), .lane_clk(lane_clk), .hs(model_hs), .lp_dp(model_lp_dp),
                         .lp_dn(model_lp_dn));

  assign hs    = edges_drive ? edge_hs : model_hs;
  assign lp_dp = edges_drive ? edge_lp_dp : model_lp_dp;
  assign lp_dn = edges_drive ? edge_lp_dn : model_lp_dn;

  // EDGE DRIVER
  // One burst from a list of HS edge times and LP states. Times are in samples from the first sample of the
  // burst's lane cycle 0. The line starts low and holds the trailer's level into LP-11, as in the line model,
  // because an edge at LP-11 would still be packed before the lane sees LP-11. The word of samples from one rising
  // edge on is driven at the falling edge after it.
  real        drive_edges [$];
  int         drive_lp_cycles [$];    // first cycle of each LP state
  logic [1:0] drive_lp_states [$];
  int         drive_cycle = 0;
  int         drive_end_cycle = 0;
  bit         drive_level = 1'b0;
  bit         drive_busy = 1'b0;
  real        drive_start_ps = 0.0;

  always @(negedge lane_clk) begin
    if (drive_busy) begin
      logic [15:0] word;
      if (drive_cycle == 0) begin
        drive_start_ps = u_line.last_edge_ps;
      end
      for (int sample = 0; sample < 16; sample++) begin
        while (drive_edges.size() != 0 && drive_edges[0] <= real'(drive_cycle * 16 + sample)) begin
          drive_level = !drive_level;
          void'(drive_edges.pop_front());
        end
        word[sample] = drive_level;
      end
      while (drive_lp_cycles.size() > 1 && drive_lp_cycles[1] <= drive_cycle) begin
        void'(drive_lp_cycles.pop_front());
        void'(drive_lp_states.pop_front());
      end
      edge_hs = word;
      {edge_lp_dp, edge_lp_dn} = drive_lp_states[0];
      drive_cycle++;
      if (drive_cycle > drive_end_cycle) begin
        drive_busy = 1'b0;
      end
    end
  end

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("MISS %s", message);
  endtask

  // RANDOM NUMBERS
  // A bench generator of its own, so that a seed gives the same bursts in every simulator.
  int unsigned random_state = 32'h2545F491;
  int          run_seed = 0;                     // +seed

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(next_random() % 1000001) / 1000000.0;
  endfunction

  function automatic int random_int(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // LANE EDGES AND THE TIMEBASE SEEN AT EACH
  // The port register takes the word of samples from edge n at edge n + 1. The count that goes with it was taken
  // from tb_gray a fixed number of lane edges before that, the synchronizer's latency, which the specification
  // leaves to the design. The first SOT word of the run sets it to the nearest whole word, and every later tag
  // must agree with it.
  real         edge_time  [EDGES];
  logic [19:0] edge_count [EDGES];
  longint      edges = 0;

  localparam longint RECORDED = longint'(EDGES) - 4;

  function automatic int slot(input longint index);
    return int'(index % longint'(EDGES));
  endfunction

  always @(posedge lane_clk) begin
    logic [19:0] binary;
    binary[19] = tb_gray[19];
    for (int bit_index = 18; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ tb_gray[bit_index];
    end
    edge_time[slot(edges)]  = $realtime;
    edge_count[slot(edges)] = binary;
    edges++;
  end

  // Latest lane edge at or before t, or -1 where the record no longer holds it.
  function automatic longint edge_at(input real t);
    longint index;
    index = edges - 1;
    while (index >= 0 && edges - index < RECORDED && edge_time[slot(index)] > t) begin
      index--;
    end
    if (index < 2 || edges - index >= RECORDED) begin
      return -1;
    end
    return index;
  endfunction

  function automatic real edge_period(input longint index);
    return edge_time[slot(index + 1)] - edge_time[slot(index)];
  endfunction

  // Distance in samples from the sample that a tag names to time t, searched over the words around t; a negative
  // value when no word there has that tag.
  int sync_edges = 0;

  function automatic real tag_distance(input logic [23:0] tag, input real t, input int latency);
    longint centre_word;
    real    best;
    best = -1.0;
    centre_word = edge_at(t);
    if (centre_word < 0) begin
      return -2.0;
    end
    for (longint word = centre_word - 2; word <= centre_word + 2; word++) begin
      real sample;
      if (word <= longint'(latency) || word + 2 >= edges) begin
        continue;
      end
      sample = edge_period(word) / 16.0;
      for (int index = 0; index < 16; index++) begin
        real distance;
        bit  named;
        named = tag == {edge_count[slot(word + 1 - longint'(latency))], 4'(index)};
        if (index == 15) begin
          named |= tag == {edge_count[slot(word + 2 - longint'(latency))] - 20'd1, 4'hF};
        end
        if (!named) begin
          continue;
        end
        distance = (edge_time[slot(word)] + index * sample - t) / sample;
        distance = distance < 0.0 ? -distance : distance;
        if (best < 0.0 || distance < best) begin
          best = distance;
        end
      end
    end
    return best;
  endfunction

  // Place of time t in its sample word, in samples.
  function automatic real word_place(input real t);
    longint word;
    word = edge_at(t);
    if (word < 0) begin
      return -1.0;
    end
    return (t - edge_time[slot(word)]) / (edge_period(word) / 16.0);
  endfunction

  // LANE WORDS
  bit          receiving = 1'b0;
  bit          sot_seen = 1'b0;
  bit          eot_seen = 1'b0;
  int          stray_words = 0;
  logic [23:0] sot_tag;
  bit          received_bits [$];

  always @(posedge core_clk) begin
    if (word_valid === 1'b1) begin
      int count;
      count = int'(word_data[31:26]);
      if (word_data[25]) begin
        if (receiving) begin
          stray_words++;
        end
        receiving = 1'b1;
        sot_seen  = 1'b1;
        sot_tag   = word_data[23:0];
        received_bits.delete();
      end
      if (!receiving) begin
        stray_words++;
      end else begin
        if (count < 1 || count > 32 || (count < 32 && word_data[63:32] >> count != 32'h0)) begin
          stray_words++;
        end
        for (int position = 0; position < count && position < 32; position++) begin
          received_bits.push_back(word_data[32 + position]);
        end
        if (word_data[24]) begin
          receiving = 1'b0;
          eot_seen  = 1'b1;
        end
      end
    end
  end

  int error_pulses = 0;

  always @(posedge core_clk) begin
    if (burst_error === 1'b1) begin
      error_pulses++;
    end
  end

  // LOCK
  // Choice and lock flag of the winner, read between lane edges as the sign-off bench's lock probe reads them. The
  // time is the edge at which the winner's flag was seen set.
  bit  choice_seen = 1'b0;
  bit  lane_lock_seen = 1'b0;
  real lane_lock_ps = 0.0;
  int  lock_winner = -1;
  bit  port_lock_seen = 1'b0;
  real port_lock_ps = 0.0;
  bit  port_locked_before = 1'b0;

  always @(negedge lane_clk) begin
    if (dut.u_winner.stream_start === 1'b1) begin
      choice_seen = 1'b1;
    end
    if (choice_seen && !lane_lock_seen && dut.u_winner.burst_locked === 1'b1) begin
      lane_lock_seen = 1'b1;
      lane_lock_ps   = u_line.last_edge_ps;
      lock_winner    = int'(dut.u_winner.winner);
    end
  end

  always @(posedge core_clk) begin
    if (burst_locked === 1'b1 && !port_locked_before && !port_lock_seen) begin
      port_lock_seen = 1'b1;
      port_lock_ps   = $realtime;
    end
    port_locked_before = burst_locked === 1'b1;
  end

  function automatic real lock_bound_ui(input int trackers);
    case (trackers)
      3: return 128.0;
      4: return 112.0;
      5: return 96.0;
      6: return 80.0;
      7: return 64.0;
      default: return 48.0;
    endcase
  endfunction

  // The middle tracker starts within 1/(2T) of a UI, and each stand-in that the tracker count allows within its
  // own worst case: the other middle tracker 1/T at every count, a neighbour of the middle 3/(2T) from 6 and a
  // neighbour outside the pair 2/T from 8.
  function automatic real start_bound_ui(input int trackers);
    real bound;
    bound = 1.0 / trackers;
    if (trackers >= 6 && 3.0 / (2.0 * trackers) > bound) begin
      bound = 3.0 / (2.0 * trackers);
    end
    if (trackers >= 8 && 2.0 / trackers > bound) begin
      bound = 2.0 / trackers;
    end
    return bound;
  endfunction

  // SETTINGS CROSSING
  // The top's side of the handshake: data changes only while the acknowledge equals the request.
  task automatic load_tracker(input logic [31:0] value);
    int cycles;
    cycles = 0;
    @(negedge core_clk);
    while (set_ack !== set_req && cycles < 100) begin
      @(negedge core_clk);
      cycles++;
    end
    set_data = value;
    set_req  = !set_req;
    while (set_ack !== set_req && cycles < 100) begin
      @(negedge core_clk);
      cycles++;
    end
    if (set_ack !== set_req) begin
      fail($sformatf("settings: TRACKER %08h not acknowledged within 100 core cycles", value));
    end
  endtask

  // BURSTS
  // Each burst leaves the times that its judge needs: the sync's first edge and the first data bit's start
  // without jitter, and the UI, in ps.
  real  burst_sync_ps = 0.0;
  real  burst_data_ps = 0.0;
  real  burst_ui_ps = 1.0;
  real  burst_last_sync_ps = 0.0;     // centre of the sync's last bit
  int   burst_total = 0;
  int   wrong_bursts = 0;
  real  lock_worst_ui = 0.0;
  real  port_delay_worst = 0.0;
  real  tag_worst = 0.0;
  int   unlocked_short = 0;
  logic [31:0] loaded_tracker = 32'hA0362500;

  function automatic string bit_text(input bit values [$], input int first, input int count);
    string text;
    text = "";
    for (int position = first; position < first + count; position++) begin
      if (position > first && (position - first) % 4 == 0) begin
        text = {text, " "};
      end
      text = {text, position < values.size() ? (values[position] ? "1" : "0") : "-"};
    end
    return text;
  endfunction

  // WINNER GROUP
  // The group as it reaches the winner's ports: the trackers that report the sync in the first cycle, those that
  // report in the next, their centres, the lock flags in the cycle of the choice, and the winner. The group cases
  // read it to show that each burst still makes the group that it was pinned for. A reported centre is the bit
  // centre plus 2.5 samples, in sixteenths of the word that the tracker took REPORT_LANE_CYCLES before its report,
  // and a report of the second cycle is counted 16 samples on.
  localparam int REPORT_LANE_CYCLES = 4;

  int                  group_step = 0;     // cycles since the first report
  bit                  group_seen = 1'b0;
  logic [TRACKERS-1:0] group_members = '0;
  logic [TRACKERS-1:0] group_late = '0;
  logic [TRACKERS-1:0] group_locked = '0;
  int                  group_position [TRACKERS];
  int                  group_winner = -1;
  real                 group_report_ps = 0.0;

  always @(negedge lane_clk) begin
    case (group_step)
      0: begin
        if ((|dut.u_winner.found) === 1'b1) begin
          group_report_ps = u_line.last_edge_ps;
          group_members   = dut.u_winner.found;
          group_late      = '0;
          for (int k = 0; k < TRACKERS; k++) begin
            group_position[k] = int'(dut.u_winner.found_position[k]);
          end
          group_step = 1;
        end
      end
      1: begin
        group_late    = dut.u_winner.found & ~group_members;
        group_members = group_members | group_late;
        for (int k = 0; k < TRACKERS; k++) begin
          if (group_late[k]) begin
            group_position[k] = int'(dut.u_winner.found_position[k]) + 256;
          end
        end
        group_step = 2;
      end
      2: begin
        group_locked = dut.u_winner.tracker_locked;
        group_seen   = 1'b1;
        group_step   = 3;
      end
      3: begin
        if (dut.u_winner.chosen === 1'b1) begin
          group_winner = int'(dut.u_winner.winner);
          group_step   = 4;
        end
      end
      default: ;
    endcase
  end

  // Middle of the group by reported centre, the lower tracker number first on equal centres, and the lower one of
  // an even group's pair.
  function automatic int group_middle();
    int size;
    size = $countones(group_members);
    for (int k = 0; k < TRACKERS; k++) begin
      int rank;
      rank = 0;
      for (int j = 0; j < TRACKERS; j++) begin
        if (group_members[j] && (group_position[j] < group_position[k]
                                 || (group_position[j] == group_position[k] && j < k))) begin
          rank++;
        end
      end
      if (group_members[k] && rank == (size - 1) / 2) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Distance in UI from the centre of the sync's last bit to a member's reported centre.
  function automatic real group_offset_ui(input int k);
    real centre_ps;
    centre_ps = group_report_ps - REPORT_LANE_CYCLES * u_line.period_ps
              + (group_position[k] / 16.0 - 2.5) * u_line.period_ps / 16.0;
    return (centre_ps - burst_last_sync_ps) / burst_ui_ps;
  endfunction

  function automatic string group_text();
    string text;
    if (!group_seen) begin
      return "no group";
    end
    text = "group";
    for (int k = 0; k < TRACKERS; k++) begin
      if (!group_members[k]) begin
        text = {text, $sformatf(" %0d:out", k)};
      end else begin
        text = {text, $sformatf(" %0d:%0d", k, group_position[k])};
        if (group_late[k]) begin
          text = {text, "+"};
        end
        if (group_locked[k]) begin
          text = {text, "L"};
        end
        text = {text, $sformatf("(%0.2f)", group_offset_ui(k))};
      end
    end
    return {text, $sformatf(" middle %0d winner %0d", group_middle(), group_winner)};
  endfunction

  task automatic clear_burst();
    receiving      = 1'b0;
    sot_seen       = 1'b0;
    eot_seen       = 1'b0;
    stray_words    = 0;
    choice_seen    = 1'b0;
    lane_lock_seen = 1'b0;
    port_lock_seen = 1'b0;
    lock_winner    = -1;
    group_step     = 0;
    group_seen     = 1'b0;
    group_winner   = -1;
    error_pulses   = 0;
    received_bits.delete();
  endtask

  // Sends one burst and waits for its words. Times are in ps, and the line's UI in ps follows the lane clock that
  // the caller set.
  task automatic send_burst(input logic [7:0] data [$], input real ui_ps, input real delay, input int flags,
                            input int jitter, input real lpx, input real prepare, input real zero, input real trail);
    int record;
    int cycles;
    record = burst_total % BURST_RECORDS;
    u_line.rewind();
    clear_burst();
    u_line.push_burst(record, ui_ps, delay, flags, jitter, prepare, zero, trail, lpx);
    foreach (data[index]) begin
      u_line.push_byte(data[index]);
    end
    u_line.close_item();
    burst_total++;

    cycles = 0;
    while (!u_line.idle() && cycles < 20000) begin
      @(negedge core_clk);
      cycles++;
    end
    while (!eot_seen && cycles < 20400) begin
      @(negedge core_clk);
      cycles++;
    end
    repeat (4) @(negedge core_clk);
    burst_sync_ps = u_line.burst_sync_edge[record];
    burst_data_ps = u_line.burst_data_start[record];
    burst_ui_ps   = u_line.burst_ui[record];
    burst_last_sync_ps = burst_sync_ps + 4.5 * burst_ui_ps;
  endtask

  // Judges the burst just sent: every data bit, the trailer bits after them, the SOT word's tag and the lock time.
  // Returns a text of what was wrong, empty when nothing was.
  function automatic string judge_burst(input logic [7:0] data [$], input real tolerance_samples,
                                        input real jitter_samples, output real tag_offset);
    bit    expected [$];
    string wrong;
    int    bit_errors;
    int    first_error;
    real   centre;
    real   lock_ui;
    real   port_bound_ps;
    wrong  = "";
    tag_offset = -1.0;
    foreach (data[index]) begin
      for (int position = 0; position < 8; position++) begin
        expected.push_back(data[index][position]);
      end
    end

    if (error_pulses != 0) begin
      wrong = {wrong, " burst_error pulsed;"};
    end
    if (!sot_seen) begin
      return {wrong, " no SOT word"};
    end
    if (!eot_seen) begin
      wrong = {wrong, " no EOT word;"};
    end
    if (stray_words != 0) begin
      wrong = {wrong, $sformatf(" %0d words out of order or with bits above the count;", stray_words)};
    end

    // Data and trailer bits
    bit_errors  = 0;
    first_error = -1;
    for (int position = 0; position < expected.size(); position++) begin
      if (position >= received_bits.size() || received_bits[position] != expected[position]) begin
        bit_errors++;
        if (first_error < 0) begin
          first_error = position;
        end
      end
    end
    for (int position = expected.size(); position < received_bits.size(); position++) begin
      if (received_bits[position] == expected[expected.size() - 1]) begin
        bit_errors++;
        if (first_error < 0) begin
          first_error = position;
        end
      end
    end
    if (bit_errors != 0) begin
      wrong = {wrong, $sformatf(" %0d wrong bits from bit %0d of %0d received;", bit_errors, first_error,
                                received_bits.size())};
    end

    // SOT tag
    centre = burst_data_ps + 0.5 * burst_ui_ps;
    if (sync_edges == 0) begin
      real best;
      best = -1.0;
      for (int latency = 1; latency <= 6; latency++) begin
        real distance;
        distance = tag_distance(sot_tag, centre, latency);
        if (distance >= 0.0 && (best < 0.0 || distance < best)) begin
          best       = distance;
          sync_edges = latency;
        end
      end
    end
    tag_offset = sync_edges == 0 ? -1.0 : tag_distance(sot_tag, centre, sync_edges);
    if (tag_offset == -2.0) begin
      wrong = {wrong, " the lane edges of the SOT word are no longer recorded;"};
    end else if (tag_offset < 0.0 || tag_offset > tolerance_samples + jitter_samples) begin
      wrong = {wrong, $sformatf(" SOT tag %06h %s %0.2f samples;", sot_tag,
                                tag_offset < 0.0 ? "names no sample near the first bit, bound" : "off by",
                                tag_offset < 0.0 ? tolerance_samples + jitter_samples : tag_offset)};
    end

    // Lock time at the lane and at the port. The bound needs transitions up to it, so a burst whose data end
    // earlier may end unlocked.
    if (!lane_lock_seen) begin
      if (burst_data_ps + expected.size() * burst_ui_ps > burst_sync_ps + lock_bound_ui(TRACKERS) * burst_ui_ps) begin
        wrong = {wrong, " never locked;"};
      end else begin
        unlocked_short++;
      end
    end else begin
      lock_ui = (lane_lock_ps - burst_sync_ps) / burst_ui_ps;
      if (lock_ui > lock_worst_ui) begin
        lock_worst_ui = lock_ui;
      end
      if (lock_ui > lock_bound_ui(TRACKERS)) begin
        wrong = {wrong, $sformatf(" winner %0d locked %0.1f UI after the sync's first edge, bound %0.0f UI;",
                                  lock_winner, lock_ui, lock_bound_ui(TRACKERS))};
      end
      port_bound_ps = lane_lock_ps + LOCK_LANE_CYCLES * u_line.period_ps + LOCK_CORE_CYCLES * CORE_PERIOD_PS;
      if (!port_lock_seen || port_lock_ps > port_bound_ps + 1.0) begin
        wrong = {wrong, $sformatf(" burst_locked at the port %s;", port_lock_seen ?
                                  $sformatf("%0.0f ps after the lane", port_lock_ps - lane_lock_ps) : "never rose")};
      end else if (port_lock_ps - lane_lock_ps > port_delay_worst) begin
        port_delay_worst = port_lock_ps - lane_lock_ps;
      end
    end
    if (port_lock_seen && !lane_lock_seen) begin
      wrong = {wrong, " burst_locked at the port without a lock at the lane;"};
    end
    if (tag_offset > tag_worst) begin
      tag_worst = tag_offset;
    end

    if (wrong != "") begin
      wrong = {wrong, $sformatf(" first bit centre at sample %0.2f of its word, winner %0d; expected %s received %s",
                                word_place(centre), lock_winner, bit_text(expected, 0, SHOWN_BITS),
                                bit_text(received_bits, 0, SHOWN_BITS))};
    end
    return wrong;
  endfunction

  function automatic real configured_ui(input logic [31:0] tracker);
    return real'(tracker[11:0]) / 256.0;
  endfunction

  // SYNC SWEEP
  // Clean bursts at exactly the configured UI, with the sync moved in eighths of a sample over one lane cycle.
  localparam int SWEEP_STEPS = 128;

  task automatic sync_sweep();
    logic [31:0] trackers [4] = '{32'hA0362780, 32'hA0362405, 32'hA0362F00, 32'hA0362500};
    logic [7:0]  first_byte [4] = '{8'hAA, 8'h55, 8'hAA, 8'hAA};
    int          wrong_at [4] = '{default: 0};
    int          steps;
    steps = SWEEP_STEPS;
    void'($value$plusargs("steps=%d", steps));
    for (int setting = 0; setting < 4; setting++) begin
      real ui_samples;
      real ui_ps;
      real tolerance;
      ui_samples = configured_ui(trackers[setting]);
      ui_ps      = ui_samples * SAMPLE_PS;
      tolerance  = ui_samples * start_bound_ui(TRACKERS) + START_MARGIN_SAMPLES;
      load_tracker(trackers[setting]);
      for (int step = 0; step < steps; step++) begin
        logic [7:0] data [$];
        string      wrong;
        real        offset;
        data = '{first_byte[setting], 8'h0F, 8'h33, 8'hC3, 8'h96, 8'h69};

        // LP-01 for 50 ns, LP-00 for 40 ns + 4 UI, HS-zero to 145 ns + 10 UI, and the step on top.
        send_burst(data, ui_ps, 0.0, 1 << ALIGN_START, 0, 50000.0, 40000.0 + 4.0 * ui_ps,
                   105000.0 + 6.0 * ui_ps + step * SAMPLE_PS / 8.0, 60000.0 + 4.0 * ui_ps);
        wrong = judge_burst(data, tolerance, 0.0, offset);
        if (wrong != "") begin
          wrong_bursts++;
          wrong_at[setting]++;
          fail($sformatf("sync_sweep ui %0.3f step %0d:%s", ui_samples, step, wrong));
        end
      end
      $display("FIGURE sync_sweep_wrong ui %0.3f: %0d of %0d", ui_samples, wrong_at[setting], steps);
    end
  endtask

  // RANDOM TRAFFIC
  // Random rate, line within 300 ppm of the configured UI through the lane clock, edge jitter up to half a
  // sample, LP timing and data.
  task automatic random_traffic();
    int count;
    count = 200;
    void'($value$plusargs("bursts=%d", count));
    for (int burst = 0; burst < count; burst++) begin
      logic [7:0]  data [$];
      logic [31:0] tracker;
      string       wrong;
      real         offset;
      real         rate;
      real         ui_samples;
      real         ui_ps;
      real         ppm;
      real         lpx;
      real         prepare;
      real         zero;
      int          jitter;
      int          ui_field;
      rate       = random_real(1.5, 5.6);
      ui_field   = int'(22.5 / rate * 256.0);
      ui_field   = ui_field < 'h405 ? 'h405 : ui_field > 'hF00 ? 'hF00 : ui_field;
      tracker    = {8'd160, 4'd3, 4'd6, 4'd2, 12'(ui_field)};
      ui_samples = configured_ui(tracker);
      ui_ps      = ui_samples * SAMPLE_PS;
      ppm        = random_real(-300.0, 300.0);
      jitter     = random_int(0, 8);
      void'($value$plusargs("jitter=%d", jitter));
      line_lane  = int'(next_random());
      if (tracker != loaded_tracker) begin
        load_tracker(tracker);
        loaded_tracker = tracker;
      end
      u_line.set_clock(ppm, 0.0);
      repeat (random_int(24, 64)) begin
        data.push_back(8'(next_random()));
      end
      lpx     = random_real(50000.0, 60000.0);
      prepare = random_real(40000.0 + 4.0 * ui_ps, 85000.0 + 6.0 * ui_ps);
      zero    = 145000.0 + 10.0 * ui_ps - prepare + random_real(0.0, 20000.0);
      send_burst(data, ui_ps, random_real(0.0, 2000.0), jitter != 0 ? 1 << JITTER : 0, jitter, lpx, prepare, zero,
                 60000.0 + 4.0 * ui_ps + random_real(0.0, 10000.0));
      wrong = judge_burst(data, ui_samples * start_bound_ui(TRACKERS) + START_MARGIN_SAMPLES, jitter / 16.0,
                          offset);
      if (wrong != "") begin
        wrong_bursts++;
        fail($sformatf("random_traffic burst %0d ui %0.3f ppm %0.0f jitter %0.3f:%s", burst, ui_samples, ppm,
                       jitter / 16.0, wrong));
      end
      if ($test$plusargs("debug")) begin
        $display("burst %0d ui %0.3f ppm %0.0f jitter %0.3f tag %0.2f", burst, ui_samples, ppm, jitter / 16.0,
                 offset);
      end
    end
    u_line.set_clock(0.0, 0.0);
    line_lane = 0;
  endtask

  // JITTERED CASES
  // Bursts whose single edges are placed, from a case file, sent through the edge driver. Each burst is LP-11 for
  // 40 lane cycles, LP-01 for 71 and LP-00 from then on, with the sync starting 220 cycles after LP-00 plus the
  // case's offset in samples, then its bytes and a trailer of 90 cycles before LP-11. Bit n of the sync and the
  // bytes starts n UI after that, moved by its shift in samples.
  localparam int EDGE_LP11_CYCLES  = 40;
  localparam int EDGE_LP01_CYCLES  = 71;
  localparam int EDGE_ZERO_CYCLES  = 220;
  localparam int EDGE_TRAIL_CYCLES = 90;
  localparam logic [7:0] SYNC_BYTE = 8'hB8;     // 00011101, first bit in bit 0

  // Line bits of a burst: the sync, the bytes and the trailer's first bit.
  function automatic void burst_bits(input logic [7:0] data [$], output bit line_bits [$]);
    line_bits.delete();
    for (int position = 0; position < 8; position++) begin
      line_bits.push_back(SYNC_BYTE[position]);
    end
    foreach (data[index]) begin
      for (int position = 0; position < 8; position++) begin
        line_bits.push_back(data[index][position]);
      end
    end
    line_bits.push_back(!line_bits[line_bits.size() - 1]);
  endfunction

  task automatic send_edge_burst(input logic [7:0] data [$], input real ui_samples, input real offset,
                                 input real shift [int]);
    bit  line_bits [$];
    bit  level;
    real sync_start;
    real trail_start;
    int  lp00_cycle;
    int  cycles;
    clear_burst();
    burst_total++;
    burst_bits(data, line_bits);

    // Edges and LP states
    lp00_cycle = EDGE_LP11_CYCLES + EDGE_LP01_CYCLES;
    sync_start = real'((lp00_cycle + EDGE_ZERO_CYCLES) * 16) + offset;
    drive_edges.delete();
    level = 1'b0;
    foreach (line_bits[index]) begin
      if (line_bits[index] != level) begin
        drive_edges.push_back(sync_start + index * ui_samples + (shift.exists(index) ? shift[index] : 0.0));
        level = line_bits[index];
      end
    end
    trail_start     = sync_start + (line_bits.size() - 1) * ui_samples;
    drive_end_cycle = int'($floor((trail_start + EDGE_TRAIL_CYCLES * 16) / 16.0)) + 1;
    drive_lp_cycles = '{0, EDGE_LP11_CYCLES, lp00_cycle, drive_end_cycle};
    drive_lp_states = '{2'b11, 2'b01, 2'b00, 2'b11};
    drive_cycle = 0;
    drive_level = 1'b0;
    @(posedge lane_clk);
    drive_busy = 1'b1;

    cycles = 0;
    while (drive_busy && cycles < 20000) begin
      @(negedge core_clk);
      cycles++;
    end
    while (!eot_seen && cycles < 20400) begin
      @(negedge core_clk);
      cycles++;
    end
    repeat (4) @(negedge core_clk);
    burst_sync_ps = drive_start_ps + (sync_start + 3.0 * ui_samples) * SAMPLE_PS;
    burst_data_ps = drive_start_ps + (sync_start + 8.0 * ui_samples) * SAMPLE_PS;
    burst_ui_ps   = ui_samples * SAMPLE_PS;
    burst_last_sync_ps = drive_start_ps + (sync_start + 7.5 * ui_samples) * SAMPLE_PS;
  endtask

  // The case file holds one burst a line: its name, TRACKER, the sync's offset in samples, the byte count and the
  // bytes, and the count of shifted bits followed by each bit's number and shift in samples. A group case file has
  // the group's kind after the name. Returns 1 for a burst read, 0 at the end of the file and -1 for a line that
  // could not be read.
  function automatic int read_case(input int file, input bit with_kind, output string name, output string kind,
                                   output logic [31:0] tracker, output real offset, output logic [7:0] data [$],
                                   output real shift [int]);
    int byte_count;
    int shift_count;
    int items;
    data.delete();
    shift.delete();
    kind = "";
    items = $fscanf(file, "%s", name);
    if (items <= 0) begin
      return 0;
    end
    if (with_kind && $fscanf(file, "%s", kind) != 1) begin
      return -1;
    end
    items = $fscanf(file, "%h %f %d", tracker, offset, byte_count);
    if (items != 3 || byte_count < 1) begin
      return -1;
    end
    for (int index = 0; index < byte_count; index++) begin
      logic [7:0] value;
      if ($fscanf(file, "%h", value) != 1) begin
        return -1;
      end
      data.push_back(value);
    end
    if ($fscanf(file, "%d", shift_count) != 1 || shift_count < 0) begin
      return -1;
    end
    for (int index = 0; index < shift_count; index++) begin
      int  bit_number;
      real samples;
      if ($fscanf(file, "%d %f", bit_number, samples) != 2 || bit_number < 0 || bit_number > 8 + 8 * byte_count) begin
        return -1;
      end
      shift[bit_number] = samples;
    end
    return 1;
  endfunction

  // GROUP CASES
  // A group case must also make the group that it was pinned for: "lost" leaves a tracker out of the group, "late"
  // takes in a report of the second cycle whose centre lies more than half a UI after the centre of the sync's last
  // bit, from a tracker that found the sync on a later bit, and "lost_late" does both.
  function automatic string group_miss(input string kind);
    bit lost;
    bit late;
    if (!group_seen) begin
      return " no group was formed;";
    end
    lost = group_members != {TRACKERS{1'b1}};
    late = 1'b0;
    for (int k = 0; k < TRACKERS; k++) begin
      if (group_late[k] && group_offset_ui(k) > 0.5) begin
        late = 1'b1;
      end
    end
    if (kind != "lost" && kind != "late" && kind != "lost_late") begin
      return {" unknown group kind ", kind, ";"};
    end
    if (kind != "late" && !lost) begin
      return " the group lost no tracker;";
    end
    if (kind != "lost" && !late) begin
      return " the group took in no late report from a later bit;";
    end
    return "";
  endfunction

  task automatic jitter_cases(input bit groups);
    string test;
    string path;
    int    file;
    int    cases;
    test = "jitter_cases";
    if (groups) begin
      test = "group_cases";
    end
    path = groups ? $sformatf("tests/cases/lane_jitter/groups_%0d.txt", TRACKERS) : "tests/cases/lane_jitter/bursts.txt";
    void'($value$plusargs("cases=%s", path));
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({test, ": no case file ", path});
      return;
    end
    edges_drive = 1'b1;
    cases = 0;
    forever begin
      string       name;
      string       kind;
      logic [31:0] tracker;
      real         offset;
      logic [7:0]  data [$];
      real         shift [int];
      int          status;
      real         jitter;
      real         tag_offset;
      real         lock_ui;
      string       wrong;
      status = read_case(file, groups, name, kind, tracker, offset, data, shift);
      if (status < 0) begin
        fail($sformatf("%s: burst %0d of %s unread", test, cases + 1, path));
      end
      if (status <= 0) begin
        break;
      end
      cases++;
      jitter = 0.0;
      foreach (shift[bit_number]) begin
        if (shift[bit_number] > jitter) begin
          jitter = shift[bit_number];
        end
        if (-shift[bit_number] > jitter) begin
          jitter = -shift[bit_number];
        end
      end

      if (tracker != loaded_tracker) begin
        load_tracker(tracker);
        loaded_tracker = tracker;
      end
      send_edge_burst(data, configured_ui(tracker), offset, shift);
      wrong = judge_burst(data, configured_ui(tracker) * start_bound_ui(TRACKERS) + START_MARGIN_SAMPLES, jitter,
                          tag_offset);
      lock_ui = lane_lock_seen ? (lane_lock_ps - burst_sync_ps) / burst_ui_ps : -1.0;
      $display("FIGURE %s %s ui %0.3f winner %0d lock_ui %0.1f sot_tag_samples %0.2f", test.substr(0, test.len() - 2),
               name, configured_ui(tracker), lock_winner, lock_ui, tag_offset);
      if (groups) begin
        string miss;
        $display("FIGURE group_case %s %s: %s", name, kind, group_text());
        miss = group_miss(kind);
        if (miss != "") begin
          fail($sformatf("group_cases %s: the case no longer tests its group:%s %s", name, miss, group_text()));
        end
      end
      if (wrong != "") begin
        wrong_bursts++;
        fail($sformatf("%s %s ui %0.3f:%s", test, name, configured_ui(tracker), wrong));
      end
    end
    $fclose(file);
    edges_drive = 1'b0;
    if (cases == 0) begin
      fail({test, ": no burst in ", path});
    end
  endtask

  // JITTER SWEEP
  // Bursts through the line model with its jitter at full amplitude on every edge and the line at the configured
  // UI. Each burst has its own lane number, so its own jitter, and its sync at a random place in its lane cycle.
  // +ui (the UI field of TRACKER, in hex) and +bursts send one other rate in place of the listed ones.
  task automatic jitter_sweep();
    logic [31:0] trackers [$] = '{32'hA0362480, 32'hA0362405, 32'hA0362500, 32'hA0362600, 32'hA0362780};
    int          counts [$] = '{1200, 300, 300, 300, 300};
    logic [11:0] ui_field;
    int          count;
    if ($value$plusargs("ui=%h", ui_field)) begin
      count = 1200;
      void'($value$plusargs("bursts=%d", count));
      trackers = '{{20'hA0362, ui_field}};
      counts   = '{count};
    end
    foreach (trackers[setting]) begin
      real ui_samples;
      real ui_ps;
      real tolerance;
      int  wrong_here;
      ui_samples = configured_ui(trackers[setting]);
      ui_ps      = ui_samples * SAMPLE_PS;
      tolerance  = ui_samples * start_bound_ui(TRACKERS) + START_MARGIN_SAMPLES;
      wrong_here = 0;
      load_tracker(trackers[setting]);
      loaded_tracker = trackers[setting];
      for (int burst = 0; burst < counts[setting]; burst++) begin
        logic [7:0] data [$];
        string      wrong;
        real        offset;
        data      = '{8'hAA, 8'h0F, 8'h33, 8'hC3, 8'h5A, 8'h96};
        line_lane = int'(next_random());

        // LP-01 for 71 lane cycles, then 220 cycles to the sync and a random place in the last one.
        send_burst(data, ui_ps, 0.0, (1 << ALIGN_START) | (1 << JITTER), FULL_JITTER, 71.0 * u_line.period_ps,
                   40.0 * u_line.period_ps, 180.0 * u_line.period_ps + random_real(0.0, 16.0) * SAMPLE_PS,
                   90.0 * u_line.period_ps);
        wrong = judge_burst(data, tolerance, FULL_JITTER / 16.0, offset);
        if (wrong != "") begin
          wrong_bursts++;
          wrong_here++;
          fail($sformatf("jitter_sweep ui %0.3f burst %0d lane %08h:%s", ui_samples, burst, line_lane, wrong));
        end
      end
      $display("FIGURE jitter_sweep_wrong ui %0.3f: %0d of %0d", ui_samples, wrong_here, counts[setting]);
    end
    line_lane = 0;
  endtask

  // FAST SWEEP
  // Bursts through the edge driver at UI 4.133, 4.02, 4.25 and 4.5 with the line at exactly the configured UI.
  // Every edge is moved by its own uniform draw of up to half a sample either way, the sync lies at a random place
  // in its lane cycle, and 8 random bytes follow it. +runs repeats the 1,800 bursts with the generator running on.
  // +ui (the UI field of TRACKER, in hex) and +bursts send one other rate in place of the listed ones. A wrong burst
  // is printed as a CASE line too, in the case file's format, so that it can be pinned.
  localparam real EDGE_JITTER_SAMPLES = 0.5;

  // A burst in the case file's format, with the shifts of the edges that it has.
  function automatic string case_line(input string name, input logic [31:0] tracker, input real offset,
                                      input logic [7:0] data [$], input real shift [int]);
    bit    line_bits [$];
    bit    level;
    string bytes_text;
    string shifts_text;
    int    shifted;
    burst_bits(data, line_bits);
    bytes_text = "";
    foreach (data[index]) begin
      bytes_text = {bytes_text, $sformatf(" %02h", data[index])};
    end
    shifts_text = "";
    shifted     = 0;
    level       = 1'b0;
    foreach (line_bits[index]) begin
      if (line_bits[index] != level) begin
        if (shift.exists(index)) begin
          shifts_text = {shifts_text, $sformatf(" %0d %0.6f", index, shift[index])};
          shifted++;
        end
        level = line_bits[index];
      end
    end
    return $sformatf("%s %08h %0.6f %0d%s %0d%s", name, tracker, offset, data.size(), bytes_text, shifted,
                     shifts_text);
  endfunction

  task automatic fast_sweep();
    logic [31:0] trackers [$] = '{32'hA0362422, 32'hA0362405, 32'hA0362440, 32'hA0362480};
    int          counts [$] = '{900, 300, 300, 300};
    logic [11:0] ui_field;
    int          count;
    int          runs;
    if ($value$plusargs("ui=%h", ui_field)) begin
      count = 900;
      void'($value$plusargs("bursts=%d", count));
      trackers = '{{20'hA0362, ui_field}};
      counts   = '{count};
    end
    runs = 1;
    void'($value$plusargs("runs=%d", runs));
    edges_drive = 1'b1;
    for (int run = 0; run < runs; run++) begin
      foreach (trackers[setting]) begin
        real ui_samples;
        real tolerance;
        real lock_here;
        int  wrong_here;
        ui_samples = configured_ui(trackers[setting]);
        tolerance  = ui_samples * start_bound_ui(TRACKERS) + START_MARGIN_SAMPLES;
        lock_here  = 0.0;
        wrong_here = 0;
        if (trackers[setting] != loaded_tracker) begin
          load_tracker(trackers[setting]);
          loaded_tracker = trackers[setting];
        end
        for (int burst = 0; burst < counts[setting]; burst++) begin
          logic [7:0] data [$];
          real        shift [int];
          real        offset;
          real        tag_offset;
          string      wrong;
          repeat (8) begin
            data.push_back(8'(next_random()));
          end
          offset = random_real(0.0, 16.0);
          for (int index = 0; index <= 8 + 8 * 8; index++) begin
            shift[index] = random_real(-EDGE_JITTER_SAMPLES, EDGE_JITTER_SAMPLES);
          end
          send_edge_burst(data, ui_samples, offset, shift);
          wrong = judge_burst(data, tolerance, EDGE_JITTER_SAMPLES, tag_offset);
          if (lane_lock_seen && (lane_lock_ps - burst_sync_ps) / burst_ui_ps > lock_here) begin
            lock_here = (lane_lock_ps - burst_sync_ps) / burst_ui_ps;
          end
          if (wrong != "") begin
            wrong_bursts++;
            wrong_here++;
            fail($sformatf("fast_sweep run %0d ui %0.3f burst %0d:%s %s", run, ui_samples, burst, wrong,
                           group_text()));
            $display("CASE %s", case_line($sformatf("seed%0d_run%0d_ui%03h_burst%0d", run_seed, run,
                                                    trackers[setting][11:0], burst), trackers[setting], offset,
                                          data, shift));
          end
        end
        $display("FIGURE fast_sweep_wrong run %0d ui %0.3f: %0d of %0d, worst lock %0.1f UI", run, ui_samples,
                 wrong_here, counts[setting], lock_here);
      end
    end
    edges_drive = 1'b0;
  endtask

  // PLACED SWEEP
  // Bursts through the edge driver at UI 4.02, 4.133 and 4.5 with the line at exactly the configured UI and every
  // edge placed just under half a sample off its ideal time. The sync's three edges move one way. The data edges,
  // the trailer's included, move the other way, or alternately the other way and the same way, or all the same way.
  // With both ways for the sync that makes six patterns, which take turns, so each has 100 of the 600 bursts at a
  // rate. The sync lies at a random place in its lane cycle and 8 random bytes follow it. +bursts sets the bursts at
  // each rate. A wrong burst is printed as a CASE line too.
  localparam real PLACED_SAMPLES = 0.499;
  localparam int  PLACED_PATTERNS = 6;

  function automatic string placed_pattern(input int pattern);
    string data_way [3] = '{"data the other way", "data alternating", "data the same way"};
    return {pattern < 3 ? "sync early, " : "sync late, ", data_way[pattern % 3]};
  endfunction

  task automatic placed_sweep();
    logic [31:0] trackers [$] = '{32'hA0362405, 32'hA0362422, 32'hA0362480};
    int          count;
    count = 600;
    void'($value$plusargs("bursts=%d", count));
    edges_drive = 1'b1;
    foreach (trackers[setting]) begin
      real ui_samples;
      real tolerance;
      real lock_here;
      int  wrong_here;
      int  wrong_pattern [PLACED_PATTERNS];
      ui_samples = configured_ui(trackers[setting]);
      tolerance  = ui_samples * start_bound_ui(TRACKERS) + START_MARGIN_SAMPLES;
      lock_here  = 0.0;
      wrong_here = 0;
      wrong_pattern = '{default: 0};
      if (trackers[setting] != loaded_tracker) begin
        load_tracker(trackers[setting]);
        loaded_tracker = trackers[setting];
      end
      for (int burst = 0; burst < count; burst++) begin
        logic [7:0] data [$];
        bit         line_bits [$];
        bit         level;
        real        shift [int];
        real        sync_way;
        real        data_way;
        real        offset;
        real        tag_offset;
        int         pattern;
        int         data_edges;
        string      wrong;
        repeat (8) begin
          data.push_back(8'(next_random()));
        end
        offset = random_real(0.0, 16.0);

        // Edge shifts of this burst's pattern
        pattern    = burst % PLACED_PATTERNS;
        sync_way   = pattern < 3 ? -1.0 : 1.0;
        data_edges = 0;
        level      = 1'b0;
        burst_bits(data, line_bits);
        foreach (line_bits[index]) begin
          if (line_bits[index] == level) begin
            continue;
          end
          level = line_bits[index];
          if (index < 8) begin
            shift[index] = sync_way * PLACED_SAMPLES;
            continue;
          end
          case (pattern % 3)
            0: data_way = -sync_way;
            1: data_way = data_edges % 2 == 0 ? -sync_way : sync_way;
            default: data_way = sync_way;
          endcase
          shift[index] = data_way * PLACED_SAMPLES;
          data_edges++;
        end

        send_edge_burst(data, ui_samples, offset, shift);
        wrong = judge_burst(data, tolerance, PLACED_SAMPLES, tag_offset);
        if (lane_lock_seen && (lane_lock_ps - burst_sync_ps) / burst_ui_ps > lock_here) begin
          lock_here = (lane_lock_ps - burst_sync_ps) / burst_ui_ps;
        end
        if (wrong != "") begin
          wrong_bursts++;
          wrong_here++;
          wrong_pattern[pattern]++;
          fail($sformatf("placed_sweep ui %0.3f burst %0d (%s):%s %s", ui_samples, burst, placed_pattern(pattern),
                         wrong, group_text()));
          $display("CASE %s", case_line($sformatf("placed_seed%0d_ui%03h_burst%0d", run_seed,
                                                  trackers[setting][11:0], burst), trackers[setting], offset, data,
                                        shift));
        end
      end
      $display("FIGURE placed_sweep_wrong ui %0.3f: %0d of %0d, worst lock %0.1f UI", ui_samples, wrong_here, count,
               lock_here);
      for (int pattern = 0; pattern < PLACED_PATTERNS; pattern++) begin
        $display("FIGURE placed_sweep_wrong ui %0.3f %s: %0d", ui_samples, placed_pattern(pattern),
                 wrong_pattern[pattern]);
      end
    end
    edges_drive = 1'b0;
  endtask

  // RUN
  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "sync_sweep";
    end
    if ($value$plusargs("seed=%d", run_seed)) begin
      random_state = 32'(run_seed) ^ 32'h2545F491;
      if (random_state == 0) begin
        random_state = 32'h2545F491;
      end
    end

    // Both resets together for 16 cycles of the slowest clock, with every clock running.
    #(1000.0 + 16.0 * 712.0);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    while (lane_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    repeat (20) @(negedge core_clk);

    case (test)
      "sync_sweep": sync_sweep();
      "random_traffic": random_traffic();
      "jitter_cases": jitter_cases(1'b0);
      "group_cases": jitter_cases(1'b1);
      "jitter_sweep": jitter_sweep();
      "fast_sweep": fast_sweep();
      "placed_sweep": placed_sweep();
      default: fail({"unknown test ", test});
    endcase

    $display("FIGURE %s_trackers %0d", test, TRACKERS);
    $display("FIGURE %s_bursts %0d", test, burst_total);
    $display("FIGURE %s_wrong %0d", test, wrong_bursts);
    $display("FIGURE %s_lock_worst_ui %0.1f bound %0.0f", test, lock_worst_ui, lock_bound_ui(TRACKERS));
    $display("FIGURE %s_unlocked_short_bursts %0d", test, unlocked_short);
    $display("FIGURE %s_sot_tag_worst_samples %0.2f", test, tag_worst);
    $display("FIGURE %s_port_lock_delay_worst_ps %0.0f", test, port_delay_worst);
    $display("FIGURE %s_timebase_latency_lane_edges %0d", test, sync_edges);
    if (burst_total == 0 || errors != 0) begin
      $display("LANE_TRACKERS FAIL");
      $error("%s at %0d trackers: %0d wrong bursts of %0d, %0d misses", test, TRACKERS, wrong_bursts, burst_total,
             errors);
    end else begin
      $display("LANE_TRACKERS PASS");
    end
    $finish;
  end

endmodule
