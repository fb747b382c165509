// Phase tracker: a second-order loop that recovers one bit grid from the sample words.
module lane_tracker #(
  parameter int INDEX    = 0,
  parameter int TRACKERS = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,                 // low holds phase and UI at the seed
  input  logic            classify_run,        // run of the word now in the sample copy
  input  logic [16:0]     samples,             // [0] last sample of the previous word, [i+1] is hs[i]
  input  logic [11:0]     ui_setting,          // samples per UI, 4.8
  input  logic [3:0]      proportional_shift,
  input  logic [3:0]      integral_shift,
  input  logic [3:0]      lock_threshold,
  output logic [3:0]      bits,                // first bit in bits[0]
  output logic [2:0]      bit_count,           // 0 to 4
  output logic [3:0][4:0] bit_index,           // sample of each bit, -1 to 15
  output logic [3:0][8:0] bit_position,        // bit centre plus 2.5 samples, 5.4
  output logic            locked
);

  // Positions are in 1/256 sample. The phase register holds the next bit centre,
  // relative to the first sample of the next word, plus 2.0 samples so that it stays positive.
  localparam int SEED_FRACTION = (INDEX * 256 + TRACKERS / 2) / TRACKERS;
  localparam int LOCK_WINDOW   = 4;

  // SEED
  // The product is built over two stages, since the UI setting changes only between bursts.
  // Each nibble product is held at its own width, without its constant low zeros.
  localparam int SEED_MOST  = 4095 * SEED_FRACTION / 256 + 384;
  localparam int SEED_WIDTH = $clog2(SEED_MOST + 1);

  function automatic int trailing_zeros(int value);
    int count;
    count = 0;
    for (int b = 0; b < 4; b++) begin
      if (value != 0 && value % (2 << b) == 0) begin
        count = b + 1;
      end
    end
    return count;
  endfunction

  logic [12:0] seed_phase;

  if (SEED_FRACTION == 0) begin : g_seed_fixed
    assign seed_phase = 13'd384;
  end else begin : g_seed
    logic [1:0][15:0]      product;   // ui_setting times the low and the high nibble
    logic [SEED_WIDTH-1:0] phase_bits;

    for (genvar part = 0; part < 2; part++) begin : g_part
      localparam int NIBBLE = part == 0 ? SEED_FRACTION % 16 : SEED_FRACTION / 16;
      localparam int SHIFT  = trailing_zeros(NIBBLE);
      localparam int ODD    = NIBBLE >> SHIFT;
      localparam int WIDTH  = $clog2(4095 * ODD + 1);

      if (NIBBLE == 0) begin : g_zero
        assign product[part] = 16'd0;
      end else begin : g_product
        logic [WIDTH-1:0] odd_product;

        always_ff @(posedge clk) begin
          odd_product <= WIDTH'(ui_setting) * WIDTH'(ODD);
        end

        assign product[part] = 16'(odd_product) << SHIFT;
      end
    end

    always_ff @(posedge clk) begin
      phase_bits <= SEED_WIDTH'(({4'd0, product[1], 4'd0} + 24'(product[0])) >> 8) + SEED_WIDTH'(384);
    end

    assign seed_phase = 13'(phase_bits);
  end

  // UI MULTIPLES
  // Two register stages from the UI to the grid offsets. They lag the UI register, which
  // only adds to the delay of the frequency path.
  logic [19:0] ui_register;        // 4.16
  logic [11:0] step_1;
  logic [13:0] step_3;
  logic [14:0] step_5;
  logic [14:0] step_7;

  always_ff @(posedge clk) begin
    step_1 <= ui_register[19:8];
    step_3 <= 14'(ui_register[19:8]) + {1'b0, ui_register[19:8], 1'b0};
    step_5 <= {1'b0, ui_register[19:8], 2'b00} + 15'(ui_register[19:8]);
    step_7 <= {ui_register[19:8], 3'b000} - 15'(ui_register[19:8]);
  end

  // offset[k] places point k: bit centres (even k) plus 0.5 sample, and the half-UI edges
  // between them (odd k) as they are, which is 0.5 sample ahead of the edge. valid_limit[j]:
  // bit j lies in the word while the phase is below it. advance[n]: the phase change when
  // n bits lie in the word. Only the bits that can change are registered.
  logic [10:0]        offset_1_bits;
  logic [12:0]        offset_2_bits;
  logic [12:0]        offset_3_bits;
  logic [13:1]        offset_4_bits;
  logic [13:0]        offset_5_bits;
  logic [14:0]        offset_6_bits;
  logic [13:0]        offset_7_bits;
  logic signed [15:0] offset_before;
  logic [12:0]        limit_1_bits;
  logic [15:1]        limit_2_bits;
  logic [15:0]        limit_3_bits;
  logic [11:0]        advance_1_bits;
  logic [12:1]        advance_2_bits;
  logic [12:0]        advance_3_bits;
  logic [12:2]        advance_4_bits;

  always_ff @(posedge clk) begin
    offset_1_bits  <= step_1[11:1];
    offset_2_bits  <= 13'(step_1) + 13'd128;
    offset_3_bits  <= step_3[13:1];
    offset_4_bits  <= 13'(step_1) + 13'd64;
    offset_5_bits  <= 14'(step_5 >> 1);
    offset_6_bits  <= 15'(step_3) + 15'd128;
    offset_7_bits  <= 14'(step_7 >> 1);
    offset_before  <= -16'(step_1[11:1]);
    limit_1_bits   <= 13'd4480 - 13'(step_1);
    limit_2_bits   <= 15'd2240 - 15'(step_1);
    limit_3_bits   <= 16'd4480 - 16'(step_3);
    advance_1_bits <= step_1;
    advance_2_bits <= step_1 - 12'd2048;
    advance_3_bits <= 13'(step_3) - 13'd4096;
    advance_4_bits <= 11'(step_1) - 11'd1024;
  end

  logic [14:0]        offset [1:7];
  logic signed [15:0] valid_limit [1:3];
  logic [12:0]        advance [1:4];

  assign offset[1]      = 15'(offset_1_bits);
  assign offset[2]      = 15'(offset_2_bits);
  assign offset[3]      = 15'(offset_3_bits);
  assign offset[4]      = {1'b0, offset_4_bits, 1'b0};
  assign offset[5]      = 15'(offset_5_bits);
  assign offset[6]      = offset_6_bits;
  assign offset[7]      = 15'(offset_7_bits);
  assign valid_limit[1] = 16'(limit_1_bits);
  assign valid_limit[2] = {limit_2_bits, 1'b0};
  assign valid_limit[3] = limit_3_bits;
  assign advance[1]     = {1'b1, advance_1_bits};
  assign advance[2]     = {advance_2_bits, 1'b0};
  assign advance[3]     = advance_3_bits;
  assign advance[4]     = {advance_4_bits, 2'b00};

  // GRID POINTS
  // point[k], plus 2.0 samples: even k the centre k/2 bits after the next one plus 0.5,
  // odd k the edge after it less 0.5. point_before is the edge before the next centre.
  logic [12:0]        phase;
  logic [14:0]        point [0:7];
  logic signed [15:0] point_before;

  assign point[0] = 15'(phase) + 15'd128;
  for (genvar k = 1; k < 8; k++) begin : g_point
    assign point[k] = 15'(phase) + offset[k];
  end
  assign point_before = 16'(phase) + offset_before;

  // ZONES
  // Boundary b lies between samples b-1 and b, at b-0.5. A transition there is late when it
  // falls between a centre and the half sample before the edge, on time at the boundary
  // nearest the edge, and early after that. Boundary -1 only serves the first edge.
  logic [16:0] at_or_after [0:7];       // [b+1]: boundary b at or after point k
  logic [16:0] at_or_after_before;
  logic [15:0] late_zone;
  logic [15:0] on_time_zone;

  for (genvar b = -1; b < 16; b++) begin : g_boundary
    localparam logic [14:0]        EDGE        = 15'((b + 2) * 256);
    localparam logic signed [15:0] EDGE_SIGNED = 16'((b + 2) * 256);
    for (genvar k = 0; k < 8; k++) begin : g_zone
      assign at_or_after[k][b + 1] = point[k] <= EDGE;
    end
    assign at_or_after_before[b + 1] = point_before <= EDGE_SIGNED;
  end

  assign late_zone = ~at_or_after_before[16:1]
                   | (at_or_after[0][16:1] & ~at_or_after[1][16:1])
                   | (at_or_after[2][16:1] & ~at_or_after[3][16:1])
                   | (at_or_after[4][16:1] & ~at_or_after[5][16:1])
                   | (at_or_after[6][16:1] & ~at_or_after[7][16:1]);

  assign on_time_zone = (at_or_after_before[16:1] & ~at_or_after_before[15:0])
                      | (at_or_after[1][16:1] & ~at_or_after[1][15:0])
                      | (at_or_after[3][16:1] & ~at_or_after[3][15:0])
                      | (at_or_after[5][16:1] & ~at_or_after[5][15:0])
                      | (at_or_after[7][16:1] & ~at_or_after[7][15:0]);

  // BIT PICKING
  logic [3:0] bit_valid;
  logic [2:0] grid_count;

  assign bit_valid[0] = phase < 13'd4480;
  for (genvar j = 1; j < 4; j++) begin : g_valid
    assign bit_valid[j] = signed'(16'(phase)) < valid_limit[j];
  end

  // Centres rise through the word, so the valid bits are a prefix.
  always_comb begin
    if (!bit_valid[0]) begin
      grid_count = 3'd0;
    end else if (!bit_valid[1]) begin
      grid_count = 3'd1;
    end else if (!bit_valid[2]) begin
      grid_count = 3'd2;
    end else if (!bit_valid[3]) begin
      grid_count = 3'd3;
    end else begin
      grid_count = 3'd4;
    end
  end

  // LOOP STEPS
  // Both steps scale with the UI, so the loop gains are the same at every line rate:
  // UI / 2^(shift + 3) of phase and UI / 2^(shift + 8) of UI for each unit of balance.
  // The phase steps are registered with both signs, so the loop adds no negation.
  logic [8:0]  phase_step;
  logic [8:0]  step_up_1_bits;
  logic [9:1]  step_up_2_bits;
  logic [12:0] step_down_1_bits;
  logic [12:1] step_down_2_bits;
  logic [12:0] phase_step_up [1:2];
  logic [12:0] phase_step_down [1:2];
  logic [11:0] ui_step;
  logic [4:0]  ui_step_shift;

  // The shift is at least 3 and step_1 at most 4,095, so the step fits in 9 bits.
  assign phase_step = 9'(step_1 >> (5'(proportional_shift) + 5'd3));

  always_ff @(posedge clk) begin
    ui_step_shift    <= 5'(integral_shift) + 5'd8;
    step_up_1_bits   <= phase_step;
    step_up_2_bits   <= phase_step;
    step_down_1_bits <= -13'(phase_step);
    step_down_2_bits <= -12'(phase_step);
    ui_step          <= 12'(ui_register >> ui_step_shift);
  end

  assign phase_step_up[1]   = 13'(step_up_1_bits);
  assign phase_step_up[2]   = {3'b000, step_up_2_bits, 1'b0};
  assign phase_step_down[1] = step_down_1_bits;
  assign phase_step_down[2] = {step_down_2_bits, 1'b0};

  // PHASE AND FREQUENCY UPDATE
  // The balance counts at most two units, so a word full of noise moves the grid little.
  // A word whose transitions all fall on one side takes the strong phase step even at a
  // balance of 1, the usual balance at three bits a word, so that a grid outside the
  // on-time zone moves a sixteenth of a UI every three words.
  // The next centre is the first that falls past the word, less one word of 16 samples.
  logic signed [5:0]  balance;
  logic               one_sided;
  logic               balance_up;
  logic               balance_down;
  logic               balance_strong;
  logic               phase_strong;
  logic [12:0]        phase_correction;
  logic [20:0]        ui_correction;
  logic [12:0]        next_centre;
  logic [12:0]        candidate [0:4];
  logic [20:0]        ui_sum;

  assign balance_up     = balance > 6'sd0;
  assign balance_down   = balance < 6'sd0;
  assign balance_strong = balance > 6'sd1 || balance < -6'sd1;
  assign phase_strong   = balance_strong || one_sided;

  // A balance that was measured before the last two phase corrections reached the grid
  // is not acted on again in their direction, so the three-cycle loop does not overshoot.
  logic [1:0] moved_up;
  logic [1:0] moved_down;
  logic       hold_up;
  logic       hold_down;

  assign hold_up   = |moved_up;
  assign hold_down = |moved_down;

  always_comb begin
    if (balance_up) begin
      ui_correction = balance_strong ? {8'd0, ui_step, 1'b0} : 21'(ui_step);
    end else if (balance_down) begin
      ui_correction = balance_strong ? -{8'd0, ui_step, 1'b0} : -21'(ui_step);
    end else begin
      ui_correction = 21'd0;
    end
    if (balance_up && !hold_up) begin
      phase_correction = phase_strong ? phase_step_up[2] : phase_step_up[1];
    end else if (balance_down && !hold_down) begin
      phase_correction = phase_strong ? phase_step_down[2] : phase_step_down[1];
    end else begin
      phase_correction = 13'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      moved_up   <= 2'b00;
      moved_down <= 2'b00;
    end else begin
      moved_up   <= {moved_up[0], balance_up && !hold_up};
      moved_down <= {moved_down[0], balance_down && !hold_down};
    end
  end

  // Every candidate takes the correction, so only the choice follows the carry chains.
  assign candidate[0] = phase - 13'd4096 + phase_correction;
  for (genvar n = 1; n <= 4; n++) begin : g_candidate
    assign candidate[n] = phase + advance[n] + phase_correction;
  end

  always_comb begin
    if (!bit_valid[0]) begin
      next_centre = candidate[0];
    end else if (!bit_valid[1]) begin
      next_centre = candidate[1];
    end else if (!bit_valid[2]) begin
      next_centre = candidate[2];
    end else if (!bit_valid[3]) begin
      next_centre = candidate[3];
    end else begin
      next_centre = candidate[4];
    end
  end

  assign ui_sum = 21'(ui_register) + ui_correction;

  // The UI stays within 4.0 and 16.0 samples, so a word never holds more than four bits.
  always_ff @(posedge clk) begin
    if (!run) begin
      phase       <= seed_phase;
      ui_register <= {ui_setting, 8'd0};
    end else begin
      phase <= next_centre;
      if (ui_sum[20] || ui_sum < 21'h40000) begin
        ui_register <= balance_down ? 20'h40000 : 20'hfffff;
      end else begin
        ui_register <= ui_sum[19:0];
      end
    end
  end

  // GRID REGISTER
  logic [15:0]      late_mask;
  logic [15:0]      on_time_mask;
  logic [2:0]       grid_bits;
  logic [3:0][4:0]  grid_index;
  logic [3:0][8:0]  grid_position;

  always_ff @(posedge clk) begin
    late_mask    <= late_zone;
    on_time_mask <= on_time_zone;
    grid_bits    <= grid_count;
    for (int j = 0; j < 4; j++) begin
      grid_index[j]    <= point[2 * j][12:8] - 5'd2;
      grid_position[j] <= point[2 * j][12:4];
    end
  end

  // CLASSIFY AND PICK
  logic [15:0] transitions;
  logic [15:0] early_mask;
  logic [4:0]  transition_count;
  logic [4:0]  transition_hits;
  logic [5:0]  balance_sum;
  logic [3:0]  picked;
  logic        all_early;
  logic        all_late;

  assign transitions = samples[15:0] ^ samples[16:1];
  assign early_mask  = ~late_mask & ~on_time_mask;
  assign all_early   = |transitions && (transitions & ~early_mask) == 16'd0;
  assign all_late    = |transitions && (transitions & ~late_mask) == 16'd0;

  // Each boundary adds 2 when early, 0 when late and 1 otherwise, so the balance comes
  // from one adder tree.
  always_comb begin
    balance_sum = 6'd0;
    for (int b = 0; b < 16; b++) begin
      balance_sum = balance_sum + 6'(transitions[b] && early_mask[b]) + 6'(!(transitions[b] && late_mask[b]));
    end
  end

  always_comb begin
    transition_hits = 5'd0;
    for (int b = 0; b < 16; b++) begin
      transition_hits = transition_hits + 5'(transitions[b]);
    end
  end

  // Indexes of bits past the count can leave the word; the padding keeps their reads defined.
  logic [31:0] padded_samples;

  assign padded_samples = {15'd0, samples};

  for (genvar j = 0; j < 4; j++) begin : g_pick
    assign picked[j] = padded_samples[5'(grid_index[j] + 5'd1)];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !classify_run) begin
      transition_count <= 5'd0;
      balance          <= 6'sd0;
      one_sided        <= 1'b0;
      bit_count        <= 3'd0;
    end else begin
      transition_count <= transition_hits;
      balance          <= balance_sum - 6'd16;
      one_sided        <= all_early || all_late;
      bit_count        <= grid_bits;
    end
    bits         <= picked;
    bit_index    <= grid_index;
    bit_position <= grid_position;
  end

  // LOCK
  // Balance is judged over windows of LOCK_WINDOW transitions, on-time ones included, and
  // holds once met.
  logic [1:0]        window_total;
  logic signed [6:0] window_balance;
  logic [5:0]        sum_total;
  logic signed [6:0] sum_balance;
  logic signed [6:0] threshold;

  assign sum_total   = 6'(window_total) + 6'(transition_count);
  assign sum_balance = window_balance + 7'(balance);
  assign threshold   = {3'b000, lock_threshold};

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      window_total   <= 2'd0;
      window_balance <= 7'sd0;
      locked         <= 1'b0;
    end else if (sum_total >= 6'(LOCK_WINDOW)) begin
      window_total   <= 2'd0;
      window_balance <= 7'sd0;
      if (sum_balance <= threshold && sum_balance >= -threshold) begin
        locked <= 1'b1;
      end
    end else begin
      window_total   <= sum_total[1:0];
      window_balance <= sum_balance;
    end
  end

endmodule
