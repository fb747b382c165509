// Winner selection among the trackers that found the sync, and the winner's bit stream.
module lane_winner #(
  parameter int TRACKERS = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [TRACKERS-1:0]            found,             // first delay stage
  input  logic [TRACKERS-1:0][8:0]       found_position,
  input  logic [TRACKERS-1:0]            delayed_found,     // last delay stage
  input  logic [TRACKERS-1:0][1:0]       delayed_found_bit,
  input  logic [TRACKERS-1:0][3:0]       delayed_bits,
  input  logic [TRACKERS-1:0][2:0]       delayed_count,
  input  logic [TRACKERS-1:0][3:0][4:0]  delayed_index,
  input  logic [TRACKERS-1:0]            tracker_locked,
  input  logic [12:0]                    grid_centre,       // reference grid, below 8 trackers: see lane_edge_grid
  input  logic signed [7:0]              grid_eye_offset,
  input  logic                           delayed_stop,      // burst closes after this entry
  input  logic [19:0]                    delayed_time,
  output logic [3:0]                     stream_bits,
  output logic [2:0]                     stream_count,
  output logic [3:0][4:0]                stream_index,
  output logic                           stream_start,      // first bits after the sync
  output logic                           stream_stop,       // close the burst after these bits
  output logic                           stream_abort,      // drop the burst: its sync came too late
  output logic [19:0]                    stream_time,
  output logic                           burst_locked,
  output logic                           burst_no_sync,     // one cycle when a burst closed without a sync
  output logic                           chosen,            // the winner's bits go to the packer
  output logic [3:0]                     winner
);

  typedef enum logic [1:0] {
    WAIT_SYNC,
    GATHER,
    RANK,
    CHOSEN
  } state_t;

  state_t                            state;
  logic                              rank_done;   // the choice is registered at this RANK cycle
  logic [TRACKERS-1:0]               candidate;
  logic [TRACKERS-1:0][TRACKERS-1:0] order_now;   // order_now[k][j]: position j sorts before position k
  logic [TRACKERS-1:0][TRACKERS-1:0] earlier;     // tracker j sorts before tracker k in the group

  // ORDER
  // Positions are compared every cycle. Trackers that found the sync in the first cycle
  // sort before those of the second, whose word starts 16 samples later.
  for (genvar k = 0; k < TRACKERS; k++) begin : g_order
    for (genvar j = 0; j < TRACKERS; j++) begin : g_pair
      if (j < k) begin : g_lower
        assign order_now[k][j] = found_position[j] <= found_position[k];
      end else if (j > k) begin : g_upper
        assign order_now[k][j] = !order_now[j][k];
      end else begin : g_self
        assign order_now[k][j] = 1'b0;
      end
    end
  end

  // GATHER
  // Trackers that find the sync one cycle after the first may still have found the same
  // bit, when it spans two words, so they join the group.
  always_ff @(posedge clk) begin
    if (!rst_n || delayed_stop) begin
      state     <= WAIT_SYNC;
      candidate <= '0;
    end else begin
      case (state)
        WAIT_SYNC: begin
          if (|found) begin
            state     <= GATHER;
            candidate <= found;
          end
        end
        GATHER: begin
          state     <= RANK;
          candidate <= candidate | found;
        end
        RANK: begin
          if (rank_done) begin
            state <= CHOSEN;
          end
        end
        default: begin
          state <= CHOSEN;
        end
      endcase
    end
  end

  // RANK GATE
  // The order, the positions and the rank counts are read only in GATHER and RANK, and take
  // the values of the first report and the cycle after it.
  logic rank_clock;

  plover_icg u_rank_gate (
    .clk         (clk),
    .enable      ((state == WAIT_SYNC && |found) || state == GATHER),
    .test_enable (scan_en),
    .clk_gated   (rank_clock)
  );

  // RANK
  // A tracker never sorts before itself, so the diagonal is no register.
  for (genvar k = 0; k < TRACKERS; k++) begin : g_rank
    for (genvar j = 0; j < TRACKERS; j++) begin : g_pair
      if (j == k) begin : g_self
        assign earlier[k][j] = 1'b0;
      end else begin : g_other
        logic order_last;
        logic earlier_bit;

        always_ff @(posedge rank_clock) begin
          order_last <= order_now[k][j];
          if (candidate[j] && candidate[k]) begin
            earlier_bit <= order_last;
          end else if (candidate[j] || candidate[k]) begin
            earlier_bit <= candidate[j];
          end else begin
            earlier_bit <= order_now[k][j];
          end
        end

        assign earlier[k][j] = earlier_bit;
      end
    end
  end

  // POSITIONS
  // A report of the second cycle comes from a word 16 samples later, so its position
  // is kept with that offset.
  logic [TRACKERS-1:0][9:0] position;

  for (genvar k = 0; k < TRACKERS; k++) begin : g_position
    always_ff @(posedge rank_clock) begin
      if (state == WAIT_SYNC) begin
        position[k] <= {1'b0, found_position[k]};
      end else if (state == GATHER && !candidate[k]) begin
        position[k] <= {1'b0, found_position[k]} + 10'd256;
      end
    end
  end

  // MIDDLE
  // The group is counted as it closes, so that the rank compares start from registers.
  logic [TRACKERS-1:0] closing_group;
  logic [3:0]          closing_size;
  logic [3:0]          middle_rank;
  logic [3:0]          upper_rank;
  logic [3:0]          below_rank;
  logic [3:0]          above_rank;
  logic                group_even;

  assign closing_group = candidate | found;

  always_comb begin
    closing_size = 4'd0;
    for (int k = 0; k < TRACKERS; k++) begin
      closing_size = closing_size + 4'(closing_group[k]);
    end
  end

  always_ff @(posedge rank_clock) begin
    if (state == GATHER) begin
      middle_rank <= (closing_size - 4'd1) >> 1;
      upper_rank  <= closing_size >> 1;
      below_rank  <= ((closing_size - 4'd1) >> 1) - 4'd1;
      above_rank  <= (closing_size >> 1) + 4'd1;
      group_even  <= !closing_size[0];
    end
  end

  logic [3:0] rank [TRACKERS];
  logic [3:0] middle;
  logic [3:0] upper;
  logic [3:0] below;
  logic [3:0] above;
  logic       middle_locked;
  logic       upper_locked;
  logic       below_locked;
  logic       above_locked;
  logic [9:0] first_position;
  logic [9:0] last_position;
  logic [9:0] middle_position;
  logic [9:0] upper_position;
  logic       take_upper;

  always_comb begin
    middle          = 4'd0;
    upper           = 4'd0;
    below           = 4'd0;
    above           = 4'd0;
    middle_locked   = 1'b0;
    upper_locked    = 1'b0;
    below_locked    = 1'b0;
    above_locked    = 1'b0;
    first_position  = '0;
    last_position   = '0;
    middle_position = '0;
    upper_position  = '0;
    for (int k = 0; k < TRACKERS; k++) begin
      rank[k] = 4'd0;
      for (int j = 0; j < TRACKERS; j++) begin
        rank[k] = rank[k] + 4'(candidate[j] & earlier[k][j]);
      end
      if (candidate[k] && (candidate & earlier[k]) == '0) begin
        first_position = position[k];
      end
      if (candidate[k] && (candidate & ~earlier[k]) == TRACKERS'(1 << k)) begin
        last_position = position[k];
      end
      if (candidate[k] && rank[k] == middle_rank) begin
        middle          = 4'(k);
        middle_position = position[k];
        middle_locked   = tracker_locked[k];
      end
      if (candidate[k] && rank[k] == upper_rank) begin
        upper          = 4'(k);
        upper_position = position[k];
        upper_locked   = tracker_locked[k];
      end
      if (candidate[k] && rank[k] == below_rank) begin
        below        = 4'(k);
        below_locked = tracker_locked[k];
      end
      if (candidate[k] && rank[k] == above_rank) begin
        above        = 4'(k);
        above_locked = tracker_locked[k];
      end
    end
  end

  // The eye centre lies halfway between the first and the last sample that the group took,
  // and an even group's two middle trackers sit on either side of it. The nearer one wins,
  // the later one on a tie, since the on-time zone is closed on its late side.
  assign take_upper = group_even
                   && 11'(middle_position) + 11'(upper_position)
                      <= {1'b0, first_position[9:4], 4'd0} + {1'b0, last_position[9:4], 4'd0} + 11'd16;

  // An unlocked middle tracker gives way to the nearest locked one within one place of it: the
  // other middle tracker first, then the later neighbour, then the earlier. Under jitter the
  // group can be lopsided, and the middle one then fails its first windows while a neighbour
  // has already balanced. Below rank 0 the rank wraps to 15, which no tracker holds.
  // The pair's other tracker always stands in, since the centre estimate cannot always tell which
  // of the two is nearer the eye. A neighbour outside them starts up to 3/(2T) of a UI from the eye
  // in an odd group and 2/T in an even one, and is taken only where that is at most a quarter UI,
  // since one nearer a bit edge can be carried across the edge by its loop.
  localparam bit NEXT_STANDS_IN  = 2 * 3 <= TRACKERS;
  localparam bit OUTER_STANDS_IN = 2 * 4 <= TRACKERS;

  logic       side_stands_in;
  logic [3:0] choice_upper;
  logic [3:0] choice_middle;

  assign side_stands_in = group_even ? OUTER_STANDS_IN : NEXT_STANDS_IN;

  always_comb begin
    if (upper_locked) begin
      choice_upper = upper;
    end else if (middle_locked) begin
      choice_upper = middle;
    end else if (above_locked && side_stands_in) begin
      choice_upper = above;
    end else if (below_locked && side_stands_in) begin
      choice_upper = below;
    end else begin
      choice_upper = upper;
    end
    if (middle_locked) begin
      choice_middle = middle;
    end else if (upper_locked) begin
      choice_middle = upper;
    end else if (above_locked && side_stands_in) begin
      choice_middle = above;
    end else if (below_locked && side_stands_in) begin
      choice_middle = below;
    end else begin
      choice_middle = middle;
    end
  end

  // NEAREST TRACKER BELOW 8
  // With few trackers, a group that lost a tracker at one end, or took in one that found the pattern on a later
  // bit, moves the middle by up to half a UI, and under jitter the sync's edges can place the group around an eye a
  // sample away from the data's. Below 8 trackers the reference grid (lane_edge_grid) chooses instead, over one more
  // cycle. It gives the centre of the sync's last bit, 4.5 UI after the burst's first transition, and how far the
  // eye centre lies off it by the edges seen so far. Each reported centre is kept relative to the grid's, in the
  // frame of the reports, in quarter samples and held within 16 samples. The group member whose reported centre
  // lies nearest to the eye centre in the second RANK cycle wins, where an unlocked member counts half a sample
  // farther, and the lower tracker number on equal distances.
  if (TRACKERS < 8) begin : g_nearest
    localparam logic [7:0] UNLOCKED_DISTANCE = 8'd2;   // half a sample, in quarter samples

    logic                     picking;
    logic [12:0]              centre_frame;
    logic signed [6:0]        relative [TRACKERS];   // reported centre less the grid's
    logic signed [4:0]        eye_quarters;          // the eye centre less the grid's
    logic [TRACKERS-1:0][7:0] offset;                // reported centre less the eye centre
    logic [TRACKERS-1:0][7:0] distance;
    logic [TRACKERS-1:0]      nearest_one;
    logic [3:0]               nearest;

    function automatic logic signed [6:0] held(input logic [12:0] difference);
      logic signed [12:0] quarters;
      quarters = signed'(difference) >>> 2;
      if (quarters > 13'sd63) begin
        return 7'sd63;
      end else if (quarters < -13'sd64) begin
        return -7'sd64;
      end
      return 7'(quarters);
    endfunction

    always_ff @(posedge rank_clock) begin
      if (state == WAIT_SYNC) begin
        centre_frame <= grid_centre;
      end
    end

    for (genvar k = 0; k < TRACKERS; k++) begin : g_relative
      always_ff @(posedge rank_clock) begin
        if (state == WAIT_SYNC) begin
          relative[k] <= held(13'(found_position[k]) - grid_centre);
        end else if (state == GATHER && !candidate[k]) begin
          relative[k] <= held(13'(found_position[k]) + 13'd256 - centre_frame);
        end
      end
    end

    assign eye_quarters = 5'(grid_eye_offset >>> 3);

    always_comb begin
      for (int k = 0; k < TRACKERS; k++) begin
        offset[k]   = {relative[k][6], relative[k]} - {{3{eye_quarters[4]}}, eye_quarters};
        distance[k] = (offset[k][7] ? -offset[k] : offset[k]) + (tracker_locked[k] ? 8'd0 : UNLOCKED_DISTANCE);
      end
      for (int k = 0; k < TRACKERS; k++) begin
        nearest_one[k] = candidate[k];
        for (int j = 0; j < TRACKERS; j++) begin
          if (j != k && candidate[j] && (distance[j] < distance[k] || (distance[j] == distance[k] && j < k))) begin
            nearest_one[k] = 1'b0;
          end
        end
      end
      nearest = 4'd0;
      for (int k = 0; k < TRACKERS; k++) begin
        if (nearest_one[k]) begin
          nearest = 4'(k);
        end
      end
    end

    // The positions are complete after GATHER, and the choice is made a cycle after the first RANK cycle.
    always_ff @(posedge clk) begin
      if (!rst_n || delayed_stop) begin
        picking <= 1'b0;
      end else begin
        picking <= state == RANK && !picking;
      end
    end

    assign rank_done = picking;

    always_ff @(posedge clk) begin
      if (state == RANK && picking) begin
        winner <= nearest;
      end
    end
  end else begin : g_middle
    logic [12:0] unused_centre;
    logic [7:0]  unused_offset;

    assign unused_centre = grid_centre;
    assign unused_offset = grid_eye_offset;
    assign rank_done     = 1'b1;

    always_ff @(posedge clk) begin
      if (state == RANK) begin
        winner <= take_upper ? choice_upper : choice_middle;
      end
    end
  end

  // WINNER STREAM
  logic            started;
  logic            entry_found;
  logic [1:0]      entry_found_bit;
  logic [3:0]      entry_bits;
  logic [2:0]      entry_count;
  logic [3:0][4:0] entry_index;
  logic            entry_locked;
  logic [2:0]      skip;
  logic            starting;

  assign chosen = state == CHOSEN;

  always_comb begin
    entry_found     = 1'b0;
    entry_found_bit = 2'd0;
    entry_bits      = 4'd0;
    entry_count     = 3'd0;
    entry_index     = '0;
    entry_locked    = 1'b0;
    for (int k = 0; k < TRACKERS; k++) begin
      if (winner == 4'(k)) begin
        entry_found     = delayed_found[k];
        entry_found_bit = delayed_found_bit[k];
        entry_bits      = delayed_bits[k];
        entry_count     = delayed_count[k];
        entry_index     = delayed_index[k];
        entry_locked    = tracker_locked[k];
      end
    end
  end

  assign starting = chosen && !started && entry_found;
  assign skip     = 3'(entry_found_bit) + 3'd1;

  // A burst that ends within 7 cycles of its sync cannot hold a packet header, so the sync
  // came from the comparator noise at the return to LP-11. It is dropped and counts as a
  // burst without a sync; no word of it has closed yet.
  localparam logic [2:0] SHORTEST = 3'd7;

  logic [2:0] stream_age;
  logic       too_short;

  assign too_short = starting || (started && stream_age < SHORTEST);

  always_ff @(posedge clk) begin
    if (!started) begin
      stream_age <= 3'd0;
    end else if (stream_age != SHORTEST) begin
      stream_age <= stream_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started       <= 1'b0;
      stream_count  <= 3'd0;
      stream_start  <= 1'b0;
      stream_stop   <= 1'b0;
      stream_abort  <= 1'b0;
      burst_no_sync <= 1'b0;
      burst_locked  <= 1'b0;
    end else begin
      if (starting) begin
        stream_count <= entry_count - skip;
      end else if (chosen && started) begin
        stream_count <= entry_count;
      end else begin
        stream_count <= 3'd0;
      end
      stream_start  <= starting;
      stream_stop   <= delayed_stop && (started || starting) && !too_short;
      stream_abort  <= delayed_stop && too_short;
      burst_no_sync <= delayed_stop && (too_short || !started);
      started       <= (started || starting) && !delayed_stop;
      burst_locked  <= chosen && entry_locked && !delayed_stop;
    end
    if (starting) begin
      stream_bits  <= entry_bits >> skip;
      stream_index <= entry_index >> (5 * skip);
    end else begin
      stream_bits  <= entry_bits;
      stream_index <= entry_index;
    end
    stream_time <= delayed_time;
  end

endmodule
