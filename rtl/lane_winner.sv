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
  input  logic [TRACKERS-1:0][5:0]       sync_balance,      // signed, from the re-seed on
  input  logic [11:0]                    ui_setting,        // samples per UI, 4.8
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
  // With few trackers, a group that lost a tracker at one end, or took in one that found the
  // pattern on a later bit, moves the middle by up to half a UI. Below 8 trackers the choice
  // reads the trackers' summed balances instead, over one more cycle. Reports a UI or more after
  // the first are left out. In the order of the rest the balance changes sign from early to late
  // at the eye and jumps back at a bit edge. Of the two trackers beside a change from early to
  // late the one with the smaller balance wins, the locked one on a tie. The balances of the
  // second RANK cycle choose, a word later, which hold more data edges, except with 4 trackers,
  // where the later ones lost more bursts under placed jitter.
  localparam bit LATER_BALANCE = TRACKERS != 4;
  if (TRACKERS < 8) begin : g_nearest
    logic [TRACKERS-1:0]      member;
    logic [3:0]               member_count;
    logic [TRACKERS-1:0][3:0] by_rank;
    logic [TRACKERS-1:0]      rank_locked;
    logic signed [5:0]        rank_balance [TRACKERS];
    logic                     picking;
    logic [3:0]               order_count;
    logic [TRACKERS-1:0][3:0] order_tracker;
    logic [TRACKERS-1:0]      order_locked;
    logic signed [5:0]        order_first [TRACKERS];     // balances at the first RANK cycle
    logic signed [5:0]        order_balance [TRACKERS];   // the same trackers' balances a cycle later
    logic [TRACKERS-1:0]      eligible;
    logic [TRACKERS-1:0]      eligible_first;
    logic [TRACKERS-1:0][4:0] size;
    logic [TRACKERS-1:0][2:0] off_middle;
    logic [TRACKERS-1:0]      best;
    logic [3:0]               order_middle;
    logic [3:0]               nearest;

    // ORDER OF THE MEMBERS
    always_comb begin
      member_count = 4'd0;
      for (int k = 0; k < TRACKERS; k++) begin
        member[k] = candidate[k] && 11'(position[k]) < 11'(first_position) + 11'(ui_setting[11:4]);
        member_count = member_count + 4'(member[k]);
      end
      by_rank = '0;
      rank_locked = '0;
      for (int r = 0; r < TRACKERS; r++) begin
        rank_balance[r] = 6'sd0;
        for (int k = 0; k < TRACKERS; k++) begin
          if (member[k] && rank[k] == 4'(r)) begin
            rank_balance[r] = signed'(sync_balance[k]);
            by_rank[r]      = 4'(k);
            rank_locked[r]  = tracker_locked[k];
          end
        end
      end
    end

    // The order is taken in the first RANK cycle and the choice made from it in the second.
    always_ff @(posedge clk) begin
      if (!rst_n || delayed_stop) begin
        picking <= 1'b0;
      end else begin
        picking <= state == RANK && !picking;
      end
    end

    always_ff @(posedge clk) begin
      if (state == RANK && !picking) begin
        order_count   <= member_count;
        order_tracker <= by_rank;
        order_locked  <= rank_locked;
        for (int r = 0; r < TRACKERS; r++) begin
          order_first[r] <= rank_balance[r];
        end
      end
    end

    assign rank_done = picking;

    // CANDIDATES
    // The two trackers beside a change from early to late are candidates. An end tracker whose
    // balance points past the end of the group stands behind every change of sign: the eye then
    // lies beyond the group.
    function automatic logic [TRACKERS-1:0] beside_change(input logic signed [5:0] balances [TRACKERS],
                                                          input logic [3:0] count);
      logic [TRACKERS-1:0] beside_eye;
      logic [TRACKERS-1:0] at_end;
      for (int r = 0; r < TRACKERS; r++) begin
        beside_eye[r] = 1'b0;
        if (r + 1 < TRACKERS) begin
          if (4'(r + 1) < count && balances[r] >= 0 && balances[r + 1] < 0) begin
            beside_eye[r] = 1'b1;
          end
        end
        if (r > 0) begin
          if (4'(r) < count && balances[r] <= 0 && balances[r - 1] > 0) begin
            beside_eye[r] = 1'b1;
          end
        end
        at_end[r] = (r == 0 && balances[r] < 0) || (4'(r + 1) == count && balances[r] > 0);
      end
      return beside_eye | (at_end & {TRACKERS{beside_eye == '0}});
    endfunction

    // CHOICE
    // Where the balances of the first RANK cycle hold no candidate, as where every balance is zero,
    // the middle rule without stand-ins decides, since later balances may then hold no more than
    // the first data edges of one side.
    always_comb begin
      for (int r = 0; r < TRACKERS; r++) begin
        order_balance[r] = order_first[r];
        for (int k = 0; k < TRACKERS; k++) begin
          if (LATER_BALANCE && order_tracker[r] == 4'(k)) begin
            order_balance[r] = signed'(sync_balance[k]);
          end
        end
      end
      order_middle   = (order_count - 4'd1) >> 1;
      eligible       = beside_change(order_balance, order_count);
      eligible_first = beside_change(order_first, order_count);
      for (int r = 0; r < TRACKERS; r++) begin
        size[r]       = order_balance[r] < 0 ? 5'(-order_balance[r]) : 5'(order_balance[r]);
        off_middle[r] = 4'(r) > order_middle ? 3'(4'(r) - order_middle) : 3'(order_middle - 4'(r));
      end
      for (int r = 0; r < TRACKERS; r++) begin
        best[r] = eligible[r];
        for (int q = 0; q < TRACKERS; q++) begin
          if (q != r && eligible[q]
              && {size[q], !order_locked[q], off_middle[q], 3'(q)} < {size[r], !order_locked[r], off_middle[r], 3'(r)}) begin
            best[r] = 1'b0;
          end
        end
      end
      nearest = take_upper ? upper : middle;
      for (int r = 0; r < TRACKERS; r++) begin
        if (best[r] && eligible_first != '0) begin
          nearest = order_tracker[r];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (state == RANK && picking) begin
        winner <= nearest;
      end
    end
  end else begin : g_middle
    logic [TRACKERS-1:0][5:0] unused_balance;
    logic [11:0]              unused_ui;

    assign unused_balance = sync_balance;
    assign unused_ui      = ui_setting;
    assign rank_done      = 1'b1;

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
