// D-PHY data lane transmitter as seen through the oversampling comparators, with its own lane clock.
module plover_tb_lane (
  input  int          lane_number,
  output logic        lane_clk,
  output logic [15:0] hs,
  output logic        lp_dp,
  output logic        lp_dn
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam int ITEMS = 1024;
  localparam int BYTES = 65536;
  localparam int STEPS = 1024;
  localparam int BURSTS = 1024;

  localparam int NOISE_LP00 = 0;
  localparam int NOISE_END  = 1;
  localparam int JITTER     = 2;
  localparam int BAD_SYNC   = 3;
  localparam int ALIGN_SYNC = 4;
  localparam int SAME_EDGES = 5;
  localparam int ALIGN_START = 6;
  localparam int CUT_LAST   = 7;       // the last sync bit ends early by the jitter field, in samples/16

  localparam logic [1:0] LP00 = 2'd0;
  localparam logic [1:0] LP01 = 2'd1;
  localparam logic [1:0] LP10 = 2'd2;
  localparam logic [1:0] LP11 = 2'd3;

  // CLOCK
  real period_ps = 711.0;
  real phase_ps  = 0.0;
  real last_edge_ps = 0.0;

  initial begin
    lane_clk = 1'b0;
    #1000;
    #(phase_ps);
    forever begin
      lane_clk = 1'b1;
      last_edge_ps = $realtime;
      #(period_ps / 2.0);
      lane_clk = 1'b0;
      #(period_ps / 2.0);
    end
  end

  task automatic set_clock(input real ppm, input real phase);
    period_ps = 711.0 * (1.0 + ppm * 1.0e-6);
    phase_ps  = phase;
  endtask

  // Time of the lane clock edge at which the port registers take the word holding time t.
  function automatic real capture_edge(input real t);
    real cycles;
    cycles = $floor((last_edge_ps - t) / period_ps);
    return last_edge_ps - cycles * period_ps;
  endfunction

  // QUEUED ITEMS
  int          item_kind     [ITEMS];    // 0 burst, 1 LP sequence
  real         item_request  [ITEMS];
  real         item_delay    [ITEMS];
  real         item_ui       [ITEMS];
  int          item_flags    [ITEMS];
  int          item_jitter   [ITEMS];
  real         item_prepare  [ITEMS];
  real         item_zero     [ITEMS];
  real         item_trail    [ITEMS];
  real         item_lpx      [ITEMS];
  int          item_offset   [ITEMS];
  int          item_count    [ITEMS];
  int          item_burst    [ITEMS];
  logic [7:0]  byte_store    [BYTES];
  logic [31:0] step_store    [STEPS];
  int          items_written = 0;
  int          items_started = 0;
  int          bytes_written = 0;
  int          steps_written = 0;

  // Burst record for the checkers, by burst number.
  real burst_sync_edge      [BURSTS] = '{default: 0.0};  // first edge of the sync sequence
  real burst_data_start     [BURSTS] = '{default: 0.0};  // start of the first bit after the sync
  real burst_ui             [BURSTS] = '{default: 1.0};
  real burst_jitter         [BURSTS] = '{default: 0.0};  // largest edge offset in samples
  real burst_last_sync_edge [BURSTS] = '{default: 0.0};  // clock edge that takes the centre of the last sync bit
  real burst_window_end     [BURSTS] = '{default: 0.0};  // clock edge that takes the word of the fourth transition
  real burst_reference_edge [BURSTS] = '{default: 0.0};  // clock edge half a cycle before an aligned LP-01
  int  burst_bytes          [BURSTS] = '{default: 0};

  task automatic push_burst(input int burst, input real ui, input real delay, input int flags, input int jitter,
                            input real prepare, input real zero, input real trail, input real lpx);
    item_kind[items_written]    = 0;
    item_request[items_written] = $realtime;
    item_delay[items_written]   = delay;
    item_ui[items_written]      = ui;
    item_flags[items_written]   = flags;
    item_jitter[items_written]  = jitter;
    item_prepare[items_written] = prepare;
    item_zero[items_written]    = zero;
    item_trail[items_written]   = trail;
    item_lpx[items_written]     = lpx;
    item_offset[items_written]  = bytes_written;
    item_count[items_written]   = 0;
    item_burst[items_written]   = burst;
  endtask

  task automatic push_byte(input logic [7:0] value);
    byte_store[bytes_written % BYTES] = value;
    bytes_written++;
    item_count[items_written]++;
  endtask

  task automatic close_item();
    if (item_kind[items_written] == 0) begin
      burst_bytes[item_burst[items_written]] = item_count[items_written];
    end
    items_written++;
  endtask

  task automatic push_sequence(input int count);
    item_kind[items_written]    = 1;
    item_request[items_written] = $realtime;
    item_delay[items_written]   = 0.0;
    item_offset[items_written]  = steps_written;
    item_count[items_written]   = count;
  endtask

  task automatic push_step(input logic [31:0] step);
    step_store[steps_written % STEPS] = step;
    steps_written++;
  endtask

  // ACTIVE ITEM SCHEDULE
  bit  active = 1'b0;
  int  current = 0;
  real free_from = 0.0;  // end of the last item, LP-11 exit time included
  real start_ps;
  real hs_zero_ps;
  real sync_ps;
  real trail_ps;
  real end_ps;
  real release_ps;
  int  bit_count;
  bit  last_bit;
  bit  hs_last = 1'b0;

  function automatic bit idle();
    return !active && items_started == items_written;
  endfunction

  // Starts the item and byte stores again from their first entries, so that a long sweep can send more bursts
  // than the stores hold. Only an idle transmitter is rewound.
  task automatic rewind();
    if (idle()) begin
      items_written = 0;
      items_started = 0;
      bytes_written = 0;
      steps_written = 0;
    end
  endtask

  // Deterministic edge jitter in samples/16, from the item and bit number.
  function automatic real edge_offset(input int index);
    int unsigned mix;
    int          amplitude;
    amplitude = item_jitter[current];
    if (item_flags[current][CUT_LAST]) begin
      return index == 8 ? -amplitude * period_ps / 256.0 : 0.0;
    end
    if (!item_flags[current][JITTER] || amplitude == 0) begin
      return 0.0;
    end
    // Lanes that must stay alike take the jitter of lane 0 for the same burst.
    if (item_flags[current][SAME_EDGES]) begin
      mix = (index + 1) * 32'h9E3779B1 ^ (item_burst[current] * 32'h85EBCA77);
    end else begin
      mix = (index + 1) * 32'h9E3779B1 ^ (current * 32'h85EBCA77) ^ (lane_number * 32'hC2B2AE3D);
    end
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 13);
    return (real'(int'(mix % (2 * amplitude + 1))) - amplitude) * period_ps / 256.0;
  endfunction

  // Bits before the sync are the preamble, alternating and ending in a 1, for flags[15:8] UI.
  function automatic int preamble_bits();
    return (item_flags[current] >> 8) & 8'hFF;
  endfunction

  function automatic bit line_bit(input int index);
    logic [7:0] sync_byte;
    if (index < 0) begin
      return 1'(index);
    end
    sync_byte = item_flags[current][BAD_SYNC] ? 8'h98 : 8'hB8;
    if (index < 8) begin
      return sync_byte[index];
    end
    return byte_store[(item_offset[current] + (index - 8) / 8) % BYTES][(index - 8) % 8];
  endfunction

  function automatic real bit_edge(input int index);
    return sync_ps + index * item_ui[current] + edge_offset(index);
  endfunction

  task automatic start_item(input real now_ps);
    real ui;
    real target;
    real boundary;
    current  = items_started;
    items_started++;
    active   = 1'b1;
    start_ps = now_ps;
    if (item_kind[current] == 1) begin
      end_ps     = now_ps;
      for (int step = 0; step < item_count[current]; step++) begin
        end_ps += step_store[(item_offset[current] + step) % STEPS][23:0] * 10.0;
      end
      release_ps = end_ps;
      return;
    end
    ui = item_ui[current];

    // Start LP-01 half a lane cycle after a clock edge, so that every later time of the burst keeps its place
    // against the sample words.
    if (item_flags[current][ALIGN_START]) begin
      start_ps = capture_edge(now_ps) + 0.5 * period_ps;
      burst_reference_edge[item_burst[current]] = start_ps - 0.5 * period_ps;
    end

    hs_zero_ps = start_ps + item_lpx[current] + item_prepare[current];
    sync_ps    = hs_zero_ps + item_zero[current];

    // Put the start of the last sync bit 1.2 samples before a word boundary.
    if (item_flags[current][ALIGN_SYNC]) begin
      target   = sync_ps + 7.0 * ui + 1.2 * period_ps / 16.0;
      boundary = capture_edge(last_edge_ps);
      while (boundary < target) begin
        boundary += period_ps;
      end
      sync_ps = boundary - 1.2 * period_ps / 16.0 - 7.0 * ui;
    end

    bit_count  = 8 + 8 * item_count[current];
    last_bit   = line_bit(bit_count - 1);
    trail_ps   = sync_ps + bit_count * ui;
    end_ps     = trail_ps + item_trail[current];
    release_ps = end_ps + 100000.0;
    burst_sync_edge[item_burst[current]]  = sync_ps + 3.0 * ui;
    burst_data_start[item_burst[current]] = sync_ps + 8.0 * ui;
    burst_ui[item_burst[current]]         = ui;
    burst_jitter[item_burst[current]]     = item_flags[current][JITTER] ? item_jitter[current] / 16.0 : 0.0;
    burst_last_sync_edge[item_burst[current]] = capture_edge(sync_ps + 7.5 * ui);

    // The sync holds three transitions, so the first data transition completes the first window of four.
    for (int index = 8; index < bit_count; index++) begin
      if (line_bit(index) != line_bit(index - 1)) begin
        real first_sample;
        first_sample = last_edge_ps + $ceil((bit_edge(index) - last_edge_ps) / (period_ps / 16.0)) * (period_ps / 16.0);
        burst_window_end[item_burst[current]] = capture_edge(first_sample + period_ps / 32.0);
        break;
      end
    end
  endtask

  function automatic bit noise();
    return 1'($urandom);
  endfunction

  // Comparator output and LP state at time t.
  task automatic line_at(input real t, output bit value, output logic [1:0] lp);
    int   index;
    int   step;
    real  step_end;
    logic [31:0] step_word;
    value = hs_last;
    lp    = LP11;
    if (!active && items_started < items_written) begin
      if (t >= item_request[items_started] + item_delay[items_started] && t >= free_from) begin
        start_item(t);
      end
    end
    if (!active) begin
      return;
    end
    if (t >= release_ps) begin
      active    = 1'b0;
      free_from = release_ps;
      if (item_kind[current] == 0 && item_flags[current][NOISE_END] && t < end_ps + 20000.0) begin
        value = noise();
      end
      return;
    end

    if (item_kind[current] == 1) begin
      step_end = start_ps;
      for (step = 0; step < item_count[current]; step++) begin
        step_word = step_store[(item_offset[current] + step) % STEPS];
        step_end += step_word[23:0] * 10.0;
        if (t < step_end) begin
          break;
        end
      end
      lp = step_word[31:30];
      case (lp)
        LP10: value = 1'b1;
        LP01: value = 1'b0;
        default: value = step_word[29] ? noise() : hs_last;
      endcase
      return;
    end

    if (t < start_ps) begin
      return;
    end else if (t < start_ps + item_lpx[current]) begin
      lp    = LP01;
      value = 1'b0;
    end else if (t < hs_zero_ps) begin
      lp    = LP00;
      value = item_flags[current][NOISE_LP00] ? noise() : hs_last;
    end else if (t < sync_ps - preamble_bits() * item_ui[current]) begin
      lp    = LP00;
      value = 1'b0;
    end else if (t < sync_ps) begin
      lp    = LP00;
      value = line_bit(int'($floor((t - sync_ps) / item_ui[current])));
    end else if (t < trail_ps) begin
      lp    = LP00;
      index = int'($floor((t - sync_ps) / item_ui[current]));
      if (index > 0 && t < bit_edge(index)) begin
        index--;
      end else if (index + 1 < bit_count && t >= bit_edge(index + 1)) begin
        index++;
      end
      value = line_bit(index);
    end else if (t < end_ps) begin
      lp    = LP00;
      value = !last_bit;
      if (item_flags[current][NOISE_END] && t >= end_ps - 3000.0) begin
        value = noise();
      end
    end else begin
      lp    = LP11;
      value = item_flags[current][NOISE_END] && t < end_ps + 20000.0 ? noise() : hs_last;
    end
  endtask

  // SAMPLER
  // The word of samples from one rising edge on is driven at the falling edge and taken at the next rising edge.
  initial begin
    hs    = '0;
    lp_dp = 1'b1;
    lp_dn = 1'b1;
    forever begin
      logic [15:0] word;
      logic [1:0]  lp_state;
      logic [1:0]  lp_sample;
      bit          value;
      @(negedge lane_clk);
      for (int sample = 0; sample < 16; sample++) begin
        line_at(last_edge_ps + sample * period_ps / 16.0, value, lp_sample);
        word[sample] = value;
        hs_last      = value;
        if (sample == 0) begin
          lp_state = lp_sample;
        end
      end
      hs    = word;
      if (lane_number == 0 && $test$plusargs("dump_lane")) $display("LANEWORD %0.3f %04h %0d", last_edge_ps, word, lp_state);
      lp_dp = lp_state[1];
      lp_dn = lp_state[0];
    end
  end

endmodule
