// Deskew controller: waits for the SOT word of every active lane, checks their times and releases the burst.
module top_deskew (
  input  logic            clk,
  input  logic            rst_n,

  // SETTINGS
  input  logic [11:0]     cfg_window,       // samples
  input  logic [8:0]      wait_cycles,      // window in cycles plus the extra wait

  // FIFO HEADS
  input  logic [3:0]      head_valid,
  input  logic [3:0][63:0] head_data,
  input  logic [3:0]      fifo_empty,
  output logic [3:0]      pop,

  // ASSEMBLER FEED
  input  logic [3:0]      feed_stall,
  output logic [3:0]      feed,             // head word goes to the lane's assembler
  output logic [3:0]      feed_close,       // the fed word is a time word, which ends the lane's burst

  // STREAM PIPELINE
  input  logic            stream_idle,
  input  logic            drop_request,
  output logic            burst_start,
  output logic [47:0]     burst_time,       // time of lane 0's SOT word in samples
  output logic [3:0]      burst_lanes,
  output logic            burst_protocol,
  output logic            flush,

  // MARK QUEUE
  output logic            mark_start,
  output logic [10:0]     mark_start_pointer,

  output logic            count_deskew_error
);

  localparam logic [1:0] LANE_IDLE = 2'd0;
  localparam logic [1:0] LANE_DISCARD = 2'd1;
  localparam logic [1:0] LANE_STREAM = 2'd2;
  localparam logic [1:0] LANE_DONE = 2'd3;

  // SOT words within this many samples of the earliest one belong to its burst. The lanes of one
  // burst lie within the window, and the next burst's SOT follows at least 355 ns (8,000 samples) later.
  localparam logic [47:0] BURST_SPAN = 48'd2048;

  localparam logic [2:0] WAIT = 3'd0;
  localparam logic [2:0] CHECK = 3'd1;
  localparam logic [2:0] STREAM = 3'd2;
  localparam logic [2:0] FINISH = 3'd3;
  localparam logic [2:0] FLUSH = 3'd4;

  logic [2:0]  phase;
  logic [3:0]  lanes_on;
  logic [3:0]  check_step;
  logic        check_done;
  logic        check_release;
  logic [3:0]  check_drop;
  logic        abort;
  logic [1:0]  flush_count;

  // HEAD DECODE
  logic [3:0] is_marker;
  logic [3:0] is_time;
  logic [3:0] is_cut;
  logic [3:0] is_sot;
  logic [3:0] is_eot;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      is_marker[k] = head_data[k][31:26] == 6'd0;
      is_time[k] = is_marker[k] & head_data[k][25];
      is_cut[k] = is_marker[k] & !head_data[k][25] & head_data[k][24];
      is_sot[k] = !is_marker[k] & head_data[k][25];
      is_eot[k] = !is_marker[k] & head_data[k][24];
    end
  end

  // LANE STATE
  logic [3:0][1:0]  state;
  logic [3:0]       has_time;
  logic [3:0][31:0] snapshot;
  logic [3:0]       borrow_ready;
  logic [3:0]       below;
  logic [3:0]       behind;
  logic [3:0]       candidate;
  logic [3:0][23:0] upper;
  logic [3:0][47:0] sot_time;
  logic [3:0]       lane_end;
  logic [3:0]       idle_pop;
  logic [3:0]       discard_pop;
  logic [3:0]       stream_feed;
  logic [3:0]       stream_pop;
  logic [3:0]       holding;
  logic [3:0]       lane_done;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      holding[k] = head_valid[k] & is_sot[k] & has_time[k];
      lane_done[k] = state[k] == LANE_DONE;
      sot_time[k] = {upper[k], head_data[k][23:0]};

      // Idle lanes drop all but time and SOT words, and only between bursts. A lane outside the
      // burst's set keeps its words, which may belong to a later burst.
      idle_pop[k] = head_valid[k] & (state[k] == LANE_IDLE) & lanes_on[k] & (phase == WAIT) & !holding[k];

      discard_pop[k] = head_valid[k] & (state[k] == LANE_DISCARD) & !is_time[k] & !is_sot[k];

      // A cut word ends the lane's share of the stream like an EOT word, so the bytes before it still
      // leave. Every SOT follows its time word, so a time word inside a burst marks a missing EOT. It
      // ends the lane's share in the same way but stays at the head for the next burst.
      lane_end[k] = is_eot[k] | is_cut[k] | is_time[k];

      stream_feed[k] = head_valid[k] & (state[k] == LANE_STREAM) & !feed_stall[k];
      stream_pop[k] = stream_feed[k] & !is_time[k];

      feed[k] = stream_feed[k];
      feed_close[k] = is_time[k];
      pop[k] = idle_pop[k] | discard_pop[k] | stream_pop[k] | (check_done & check_drop[k]);
    end
  end

  assign abort = ((phase == STREAM) | (phase == FINISH)) & drop_request;

  // CUT BY A LANE RESET
  // The cut counts as a deskew error once the parser has reached it without finding the trailer,
  // since packets were lost there. A trailer found first ends the burst by a drop, and nothing is lost.
  logic reset_in_burst;
  logic reset_cut;

  always_ff @(posedge clk) begin
    if (!rst_n || phase == WAIT) begin
      reset_in_burst <= 1'b0;
    end else if (phase == STREAM) begin
      for (int k = 0; k < 4; k++) begin
        if (head_valid[k] && state[k] == LANE_STREAM && is_cut[k] && head_data[k][32]) begin
          reset_in_burst <= 1'b1;
        end
      end
    end
  end

  assign reset_cut = (phase == FINISH) & stream_idle & reset_in_burst;

  for (genvar k = 0; k < 4; k++) begin : g_lane

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[k] <= LANE_IDLE;
      end else begin
        case (state[k])
          LANE_IDLE: begin
            if (check_done && check_release && lanes_on[k]) begin
              state[k] <= LANE_STREAM;
            end else if (check_done && check_drop[k] && !is_eot[k]) begin
              state[k] <= LANE_DISCARD;
            end
          end
          LANE_DISCARD: begin
            if (head_valid[k] && (is_time[k] || is_sot[k] || is_eot[k] || is_cut[k])) begin
              state[k] <= LANE_IDLE;
            end
          end
          LANE_STREAM: begin
            if (abort) begin
              state[k] <= LANE_DISCARD;
            end else if (stream_feed[k] && lane_end[k]) begin
              state[k] <= LANE_DONE;
            end
          end
          default: begin
            if (abort || phase == WAIT) begin
              state[k] <= LANE_IDLE;
            end
          end
        endcase
      end
    end

    // TIME OF THE SOT WORD
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        has_time[k] <= 1'b0;
      end else if (idle_pop[k]) begin
        has_time[k] <= is_time[k];
      end else if (pop[k]) begin
        has_time[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (idle_pop[k] && is_time[k]) begin
        snapshot[k] <= head_data[k][63:32];
      end
    end

    // The snapshot holds the timebase above bit 11 of the cycle count, taken just after the SOT
    // word arrived, so the SOT time lies within 2^16 samples of it. The tag's signed distance from
    // the snapshot's low 24 bits tells whether the upper bits step by one either way.
    always_ff @(posedge clk) begin
      if (!rst_n || pop[k] || !holding[k]) begin
        borrow_ready[k] <= 1'b0;
        candidate[k] <= 1'b0;
      end else begin
        borrow_ready[k] <= 1'b1;
        candidate[k] <= borrow_ready[k];
      end
    end

    logic        distance_sign;
    logic [22:0] unused_distance;

    assign {distance_sign, unused_distance} = head_data[k][23:0] - {snapshot[k][7:0], 16'd0};

    // Both neighbours of the snapshot's upper bits are ready a cycle after the time word, before
    // the SOT's comparison is.
    logic [23:0] upper_next;
    logic [23:0] upper_previous;

    always_ff @(posedge clk) begin
      upper_next <= snapshot[k][31:8] + 24'd1;
      upper_previous <= snapshot[k][31:8] - 24'd1;
      below[k] <= head_data[k][23:16] < snapshot[k][7:0];
      behind[k] <= distance_sign;
      if (below[k] && !behind[k]) begin
        upper[k] <= upper_next;
      end else if (!below[k] && behind[k]) begin
        upper[k] <= upper_previous;
      end else begin
        upper[k] <= snapshot[k][31:8];
      end
    end

  end

  // WAIT FOR EVERY ACTIVE LANE
  logic [3:0] settled;
  logic       all_present;
  logic       any_present;
  logic [8:0] wait_count;
  logic       check_timeout;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      settled[k] = !lanes_on[k] | ((state[k] == LANE_IDLE) & (candidate[k] | fifo_empty[k]));
    end
  end

  assign all_present = &(candidate | ~lanes_on);
  assign any_present = |(candidate & lanes_on);

  always_ff @(posedge clk) begin
    if (!rst_n || phase != WAIT || !any_present) begin
      wait_count <= 9'd0;
    end else if (&settled && wait_count != 9'h1FF) begin
      wait_count <= wait_count + 9'd1;
    end
  end

  assign check_timeout = &settled & (wait_count >= wait_cycles);

  // WINDOW CHECK
  logic [3:0]  check_mask;
  logic [47:0] time_01;
  logic [47:0] time_23;
  logic [47:0] time_min;
  logic [47:0] time_limit;
  logic [47:0] time_near;
  logic [3:0]  near;
  logic [3:0]  near_upper_below;
  logic [3:0]  near_upper_equal;
  logic [3:0]  near_lower_within;
  logic [3:0]  in_window;
  logic [3:0]  upper_below;
  logic [3:0]  upper_equal;
  logic [3:0]  lower_within;
  logic        upper_below_01;
  logic        upper_equal_01;
  logic        lower_below_01;
  logic        upper_below_23;
  logic        upper_equal_23;
  logic        lower_below_23;
  logic        upper_below_min;
  logic        upper_equal_min;
  logic        lower_below_min;

  // Sign of the upper halves' difference
  function automatic logic upper_sign(input logic [23:0] first, input logic [23:0] second);
    logic [23:0] difference;
    difference = first - second;
    return difference[23];
  endfunction

  always_ff @(posedge clk) begin
    if (phase == WAIT) begin
      check_mask <= candidate & lanes_on;
    end
    // Every 48-bit comparison is taken in two halves a cycle apart; the check's inputs hold still
    // meanwhile. Times are compared modulo 2^48 by the sign of their difference, so the order holds
    // across the timebase's wrap for times less than 2^47 samples apart. A masked lane is never chosen.
    upper_below_01 <= upper_sign(sot_time[0][47:24], sot_time[1][47:24]);
    upper_equal_01 <= sot_time[0][47:24] == sot_time[1][47:24];
    lower_below_01 <= sot_time[0][23:0] < sot_time[1][23:0];
    upper_below_23 <= upper_sign(sot_time[2][47:24], sot_time[3][47:24]);
    upper_equal_23 <= sot_time[2][47:24] == sot_time[3][47:24];
    lower_below_23 <= sot_time[2][23:0] < sot_time[3][23:0];
    time_01 <= (!check_mask[1] | (check_mask[0] & (upper_below_01 | (upper_equal_01 & lower_below_01))))
             ? sot_time[0] : sot_time[1];
    time_23 <= (!check_mask[3] | (check_mask[2] & (upper_below_23 | (upper_equal_23 & lower_below_23))))
             ? sot_time[2] : sot_time[3];
    upper_below_min <= upper_sign(time_01[47:24], time_23[47:24]);
    upper_equal_min <= time_01[47:24] == time_23[47:24];
    lower_below_min <= time_01[23:0] < time_23[23:0];
    time_min <= (!(check_mask[2] | check_mask[3])
                 | ((check_mask[0] | check_mask[1]) & (upper_below_min | (upper_equal_min & lower_below_min))))
              ? time_01 : time_23;
    time_limit <= time_min + {36'd0, cfg_window};
    time_near <= time_min + BURST_SPAN;
    for (int k = 0; k < 4; k++) begin
      upper_below[k] <= upper_sign(sot_time[k][47:24], time_limit[47:24]);
      upper_equal[k] <= sot_time[k][47:24] == time_limit[47:24];
      lower_within[k] <= sot_time[k][23:0] <= time_limit[23:0];
      in_window[k] <= check_mask[k] & (upper_below[k] | (upper_equal[k] & lower_within[k]));
      near_upper_below[k] <= upper_sign(sot_time[k][47:24], time_near[47:24]);
      near_upper_equal[k] <= sot_time[k][47:24] == time_near[47:24];
      near_lower_within[k] <= sot_time[k][23:0] <= time_near[23:0];
      near[k] <= check_mask[k] & (near_upper_below[k] | (near_upper_equal[k] & near_lower_within[k]));
    end
  end

  assign check_done = (phase == CHECK) & (check_step == 4'd7);
  assign check_release = (check_mask == lanes_on) & (in_window == lanes_on);
  assign check_drop = check_release ? 4'd0 : near;

  // BURST SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= WAIT;
      check_step <= 4'd0;
      flush_count <= 2'd0;
    end else begin
      case (phase)
        WAIT: begin
          check_step <= 4'd0;
          if (any_present && (all_present || check_timeout)) begin
            phase <= CHECK;
          end
        end
        CHECK: begin
          check_step <= check_step + 4'd1;
          if (check_done) begin
            phase <= check_release ? STREAM : WAIT;
          end
        end
        STREAM: begin
          if (abort) begin
            phase <= FLUSH;
          end else if (&(lane_done | ~lanes_on)) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          if (abort) begin
            phase <= FLUSH;
          end else if (stream_idle) begin
            phase <= WAIT;
          end
        end
        default: begin
          if (flush_count == 2'd3 && stream_idle) begin
            phase <= WAIT;
          end
        end
      endcase
      if (phase == FLUSH) begin
        if (flush_count != 2'd3) begin
          flush_count <= flush_count + 2'd1;
        end
      end else begin
        flush_count <= 2'd0;
      end
    end
  end

  // The lanes and the protocol of a burst come from lane 0's time word, which holds the settings
  // in force when the burst arrived. Until that word is read every lane may take part.
  logic setting_known;
  logic protocol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setting_known <= 1'b0;
    end else if (idle_pop[0] && is_time[0]) begin
      setting_known <= 1'b1;
    end else if ((check_done && (check_release || check_drop[0])) || phase == FINISH || phase == FLUSH) begin
      setting_known <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_on <= 4'b1111;
      protocol <= 1'b0;
    end else if (idle_pop[0] && is_time[0]) begin
      case (head_data[0][23:22])
        2'd0:    lanes_on <= 4'b0001;
        2'd1:    lanes_on <= 4'b0011;
        default: lanes_on <= 4'b1111;
      endcase
      protocol <= head_data[0][21];
    end else if (!setting_known && phase == WAIT) begin
      lanes_on <= 4'b1111;
    end
  end

  // OUTPUTS
  assign flush = phase == FLUSH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_start <= 1'b0;
      count_deskew_error <= 1'b0;
      mark_start <= 1'b0;
    end else begin
      burst_start <= check_done & check_release;
      count_deskew_error <= (check_done & !check_release) | reset_cut;
      mark_start <= idle_pop[0] & is_time[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_lanes <= 4'b0001;
      burst_protocol <= 1'b0;
    end else if (check_done) begin
      burst_lanes <= lanes_on;
      burst_protocol <= protocol;
    end
  end

  always_ff @(posedge clk) begin
    if (check_done) begin
      burst_time <= sot_time[0];
    end
    mark_start_pointer <= head_data[0][10:0];
  end

endmodule
