// Header tracker of the trigger path: follows WC from header to header and checks the ECC.
module top_trigger_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BYTE QUEUE INPUT
  input  logic        push_valid,
  input  logic        push_start,
  input  logic        push_end,
  input  logic [31:0] push_bytes,
  input  logic [23:0] push_tag,
  output logic [3:0]  queue_free,
  output logic        queue_empty,
  input  logic [2:0]  burst_width,
  input  logic        burst_protocol,
  input  logic [23:0] burst_id,

  // HEADERS
  output logic        header_valid,
  output logic [31:0] header,
  output logic        header_uncorrectable,
  output logic [23:0] header_tag,
  output logic [23:0] header_burst
);

  // Fifteen entries hold a header, the four bytes that may release it and a
  // group in flight, and let a group of four be pushed every cycle while the
  // tracker takes four.
  localparam int DEPTH = 15;

  localparam logic [23:0] PARITY_MASK [6] = '{
    24'hF12CB7,
    24'hF2555B,
    24'h749A6D,
    24'hB8E38E,
    24'hDF03F0,
    24'hEFFC00
  };

  // BYTE QUEUE
  // Entry 0 is always the oldest, so a header and the four bytes after it are
  // read from fixed entries.
  logic [3:0]       queue_used;
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_end;
  logic [DEPTH-1:0] entry_start;
  logic [DEPTH-1:0] entry_solid;     // byte is 00 or FF
  logic [7:0]       entry_byte [DEPTH];
  logic [23:0]      tag_ring [DEPTH];
  logic [3:0]       tag_read;
  logic [3:0]       tag_write;
  logic [DEPTH-1:0] present;
  logic [DEPTH-1:0] is_byte;
  logic [DEPTH-1:0] is_end;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      present[i] = entry_valid[i];
      is_byte[i] = present[i] & !entry_end[i];
      is_end[i] = present[i] & entry_end[i];
    end
  end

  // BURST SETTINGS
  logic [2:0]  width;
  logic        protocol;
  logic [23:0] burst;

  // HEADER CANDIDATE
  logic       candidate_bytes;
  logic       end_early;
  logic [2:0] end_pop;
  logic       uniform;
  logic [3:0] repeats;
  logic [3:0] differs;
  logic       release_header;
  logic       trailer;

  assign candidate_bytes = &is_byte[3:0];
  assign end_early = |is_end[3:0];

  always_comb begin
    end_pop = 3'd4;
    for (int i = 3; i >= 0; i--) begin
      if (is_end[i]) begin
        end_pop = 3'(i + 1);
      end
    end
  end

  // A header is held when every lane's share of it is one repeated bit. The
  // four bytes after it decide: one that differs releases it, and four repeats
  // or the end of the burst mark the rest of the burst as trailer.
  always_comb begin
    case (width)
      3'd1:    uniform = (&entry_solid[3:0]) & (entry_byte[1] == entry_byte[0]) & (entry_byte[2] == entry_byte[0]) & (entry_byte[3] == entry_byte[0]);
      3'd2:    uniform = (&entry_solid[3:0]) & (entry_byte[2] == entry_byte[0]) & (entry_byte[3] == entry_byte[1]);
      default: uniform = &entry_solid[3:0];
    endcase
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      repeats[i] = is_byte[4 + i] & (entry_byte[4 + i] == entry_byte[i]);
      differs[i] = is_byte[4 + i] & (entry_byte[4 + i] != entry_byte[i]);
    end
  end

  // The verdict on a held header is registered and used a cycle later. It can
  // only grow more certain meanwhile, because bytes behind entry 3 are added
  // and never changed while the header waits.
  logic release_ready;
  logic trailer_ready;
  logic steady;

  always_ff @(posedge clk) begin
    logic repeating;
    repeating = 1'b1;
    release_ready <= 1'b0;
    trailer_ready <= 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (repeating && differs[i]) begin
        release_ready <= 1'b1;
      end
      if (repeating && is_end[4 + i]) begin
        trailer_ready <= 1'b1;
      end
      repeating = repeating & repeats[i];
    end
    if (repeating) begin
      trailer_ready <= 1'b1;
    end
  end

  assign release_header = steady & release_ready;
  assign trailer = steady & trailer_ready;

  // HEADER CHECK
  // A popped header is registered as received with its syndrome. A clean one
  // is acted on in the next cycle. One with a non-zero syndrome waits a cycle
  // more, in which the register takes its corrected form; this keeps the ECC
  // out of the pop loop.
  logic [5:0]  syndrome;
  logic        raw_short;
  logic [31:0] corrected;
  logic        uncorrectable_flag;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      syndrome[p] = ^({entry_byte[2], entry_byte[1], entry_byte[0]} & PARITY_MASK[p]) ^ entry_byte[3][p];
    end
  end

  assign raw_short = protocol ? (entry_byte[0][3:0] >= 4'd1 && entry_byte[0][3:0] <= 4'd8) : (entry_byte[0][5:4] == 2'd0);

  logic        take_header;      // a header is popped in this cycle
  logic        decided;          // header taken in the last cycle
  logic        clean;            // its syndrome is zero
  logic        ready;            // the header register is final and acted on in this cycle
  logic        header_short;
  logic        header_tiny;      // WC of 0 or 1
  logic [15:0] word_count;
  logic        corrected_short;

  top_header_ecc u_ecc (
    .in_header         (header),
    .out_header        (corrected),
    .out_corrected     (),
    .out_uncorrectable (uncorrectable_flag)
  );

  assign corrected_short = protocol ? (corrected[3:0] >= 4'd1 && corrected[3:0] <= 4'd8) : (corrected[5:4] == 2'd0);

  always_ff @(posedge clk) begin
    if (take_header) begin
      header <= {entry_byte[3], entry_byte[2], entry_byte[1], entry_byte[0]};
      header_uncorrectable <= 1'b0;
      header_short <= raw_short;
      header_tiny <= entry_byte[2] == 8'd0 && entry_byte[1][7:1] == 7'd0;
      word_count <= {entry_byte[2], entry_byte[1]};
    end else if (decided && !clean) begin
      header <= corrected;
      header_uncorrectable <= uncorrectable_flag;
      header_short <= corrected_short;
      header_tiny <= corrected[23:9] == 15'd0;
      word_count <= corrected[23:8];
    end
  end

  assign header_valid = ready;

  // TRACKER
  typedef enum logic [1:0] {
    WAIT_START,
    SEEK,
    STOP          // uncorrectable header or trailer: drop to the end of the burst
  } mode_t;

  mode_t       mode;
  logic [16:0] skip;
  logic        skip_short;       // below 4
  logic        skip_zero;
  logic        skip_short_next;
  logic        skip_zero_next;
  logic        header_turn;
  logic [2:0]  pop;
  mode_t       mode_next;
  logic [16:0] skip_next;

  assign header_turn = ready ? (!header_uncorrectable && header_short) : (!decided && skip_zero);

  always_comb begin
    pop = 3'd0;
    mode_next = mode;
    skip_next = skip;
    skip_zero_next = skip_zero;
    skip_short_next = skip_short;
    take_header = 1'b0;
    case (mode)
      WAIT_START: begin
        if (present[0] && entry_start[0]) begin
          mode_next = SEEK;
          skip_next = '0;
          skip_zero_next = 1'b1;
          skip_short_next = 1'b1;
        end else if (present[0]) begin
          pop = 3'd1;
        end
      end
      SEEK: begin
        if (decided && !clean) begin
          pop = 3'd0;
        end else if (ready && header_uncorrectable) begin
          mode_next = STOP;
        end else if (ready && !header_short) begin
          // The payload starts in the cycle of the decision when its bytes are
          // there, so a long packet costs no extra cycle.
          if (end_early) begin
            pop = end_pop;
            mode_next = WAIT_START;
          end else if (header_tiny && (is_byte[2:0] | {!word_count[0], 2'b00}) == 3'b111) begin
            pop = word_count[0] ? 3'd3 : 3'd2;
            skip_next = '0;
            skip_zero_next = 1'b1;
            skip_short_next = 1'b1;
          end else if (!header_tiny && candidate_bytes) begin
            pop = 3'd4;
            skip_next = {1'b0, word_count} - 17'd2;
            skip_zero_next = word_count == 16'd2;
            skip_short_next = word_count[15:3] == 13'd0 && word_count[2:0] < 3'd6;
          end else begin
            skip_next = {1'b0, word_count} + 17'd2;
            skip_zero_next = 1'b0;
            skip_short_next = header_tiny;
          end
        end else if (header_turn) begin
          if (end_early) begin
            pop = end_pop;
            mode_next = WAIT_START;
          end else if (candidate_bytes && (!uniform || release_header)) begin
            pop = 3'd4;
            take_header = 1'b1;
          end else if (candidate_bytes && uniform && trailer) begin
            mode_next = STOP;
          end
        end else if (!skip_short) begin
          if (end_early) begin
            pop = end_pop;
            mode_next = WAIT_START;
          end else if (candidate_bytes) begin
            pop = 3'd4;
            skip_next = {skip[16:2] - 15'd1, skip[1:0]};
            skip_short_next = skip[16:2] == 15'd1;
            skip_zero_next = skip[16:2] == 15'd1 && skip[1:0] == 2'd0;
          end
        end else begin
          if (|(is_end[2:0] & ~(3'b111 << skip[1:0]))) begin
            pop = end_pop;
            mode_next = WAIT_START;
          end else if ((is_byte[2:0] | (3'b111 << skip[1:0])) == 3'b111) begin
            pop = {1'b0, skip[1:0]};
            skip_next = '0;
            skip_zero_next = 1'b1;
          end
        end
      end
      default: begin
        if (end_early) begin
          pop = end_pop;
          mode_next = WAIT_START;
        end else begin
          pop = present[3] ? 3'd4 : present[2] ? 3'd3 : present[1] ? 3'd2 : {2'd0, present[0]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= WAIT_START;
      skip <= '0;
      skip_zero <= 1'b1;
      skip_short <= 1'b1;
      decided <= 1'b0;
      ready <= 1'b0;
      steady <= 1'b0;
    end else begin
      mode <= mode_next;
      skip <= skip_next;
      skip_zero <= skip_zero_next;
      skip_short <= skip_short_next;
      decided <= take_header;
      ready <= (take_header & (syndrome == 6'd0)) | (decided & !clean);
      steady <= (pop == 3'd0) && (mode_next == mode);
    end
  end

  always_ff @(posedge clk) begin
    if (mode == WAIT_START && mode_next == SEEK) begin
      width <= burst_width;
      protocol <= burst_protocol;
      burst <= burst_id;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      clean <= syndrome == 6'd0;
      header_tag <= (tag_read < 4'(DEPTH)) ? tag_ring[tag_read] : 24'd0;
      header_burst <= burst;
    end
  end

  // QUEUE UPDATE
  logic [3:0] kept;
  logic [2:0] pushed;
  logic [7:0] push_byte [4];

  always_comb begin
    for (int item = 0; item < 4; item++) begin
      push_byte[item] = push_bytes[8*item +: 8];
    end
  end

  assign kept = queue_used - {1'b0, pop};
  assign pushed = !push_valid ? 3'd0 : push_end ? 3'd1 : burst_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_used <= '0;
    end else begin
      queue_used <= kept + {1'b0, pushed};
    end
  end

  assign queue_free = 4'(DEPTH) - queue_used;
  assign queue_empty = queue_used == 4'd0;

  // Each entry's next content is prepared for every pop count from registered
  // state alone, so the late pop decision only selects among them.
  logic [DEPTH-1:0] next_valid [5];
  logic [DEPTH-1:0] next_end [5];
  logic [DEPTH-1:0] next_start [5];
  logic [DEPTH-1:0] next_solid [5];
  logic [7:0]       next_byte [5][DEPTH];

  always_comb begin
    for (int step = 0; step <= 4; step++) begin
      for (int i = 0; i < DEPTH; i++) begin
        logic [4:0] item;
        item = 5'(i + step) - {1'b0, queue_used};
        next_valid[step][i] = 1'b0;
        next_end[step][i] = entry_end[i];
        next_start[step][i] = entry_start[i];
        next_solid[step][i] = entry_solid[i];
        next_byte[step][i] = entry_byte[i];
        if (i + step < DEPTH && entry_valid[(i + step) % DEPTH]) begin
          next_valid[step][i] = 1'b1;
          next_end[step][i] = entry_end[(i + step) % DEPTH];
          next_start[step][i] = entry_start[(i + step) % DEPTH];
          next_solid[step][i] = entry_solid[(i + step) % DEPTH];
          next_byte[step][i] = entry_byte[(i + step) % DEPTH];
        end else if (item < {2'd0, pushed}) begin
          next_valid[step][i] = 1'b1;
          next_end[step][i] = push_end;
          next_start[step][i] = push_start & (item == 5'd0);
          next_solid[step][i] = (push_byte[item[1:0]] == 8'h00) | (push_byte[item[1:0]] == 8'hFF);
          next_byte[step][i] = push_byte[item[1:0]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      case (pop)
        3'd0:    entry_valid <= next_valid[0];
        3'd1:    entry_valid <= next_valid[1];
        3'd2:    entry_valid <= next_valid[2];
        3'd3:    entry_valid <= next_valid[3];
        default: entry_valid <= next_valid[4];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (pop)
      3'd0: begin
        entry_end <= next_end[0];
        entry_start <= next_start[0];
        entry_solid <= next_solid[0];
        entry_byte <= next_byte[0];
      end
      3'd1: begin
        entry_end <= next_end[1];
        entry_start <= next_start[1];
        entry_solid <= next_solid[1];
        entry_byte <= next_byte[1];
      end
      3'd2: begin
        entry_end <= next_end[2];
        entry_start <= next_start[2];
        entry_solid <= next_solid[2];
        entry_byte <= next_byte[2];
      end
      3'd3: begin
        entry_end <= next_end[3];
        entry_start <= next_start[3];
        entry_solid <= next_solid[3];
        entry_byte <= next_byte[3];
      end
      default: begin
        entry_end <= next_end[4];
        entry_start <= next_start[4];
        entry_solid <= next_solid[4];
        entry_byte <= next_byte[4];
      end
    endcase
  end

  // TAG RING
  // Tags do not shift with the bytes. They sit in a ring with their own read
  // position, which keeps them off the pop select.
  function automatic logic [3:0] ring_step(input logic [3:0] position, input logic [2:0] count);
    logic [4:0] sum;
    sum = {1'b0, position} + {2'd0, count};
    return (sum >= 5'(DEPTH)) ? 4'(sum - 5'(DEPTH)) : sum[3:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_read <= '0;
      tag_write <= '0;
    end else begin
      tag_read <= ring_step(tag_read, pop);
      tag_write <= ring_step(tag_write, pushed);
    end
  end

  // Each ring entry has a gate, opened by a push that reaches it.
  logic [DEPTH-1:0] ring_write;

  always_comb begin
    ring_write = '0;
    for (int item = 0; item < 4; item++) begin
      if (3'(item) < pushed) begin
        ring_write[ring_step(tag_write, 3'(item))] = 1'b1;
      end
    end
  end

  for (genvar r = 0; r < DEPTH; r++) begin : g_ring
    logic        ring_clock;
    logic [23:0] tag;

    plover_icg u_icg_ring (
      .clk         (clk),
      .enable      (ring_write[r]),
      .test_enable (scan_en),
      .clk_gated   (ring_clock)
    );

    always_ff @(posedge ring_clock) begin
      tag <= push_tag;
    end

    assign tag_ring[r] = tag;
  end

endmodule
