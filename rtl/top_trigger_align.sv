// Trigger path deskew at burst start and de-interleave of the active lanes.
module top_trigger_align (
  input  logic        clk,
  input  logic        rst_n,

  // LANE QUEUE HEADS
  input  logic [3:0]  head_valid,
  input  logic [3:0]  head_start,
  input  logic [3:0]  head_end,
  input  logic [31:0] head_bytes,        // lane k in bits 8k+7:8k
  input  logic [23:0] head_tag,          // lane 0
  input  logic [95:0] start_tags,        // lane k in bits 24k+23:24k
  input  logic [3:0]  head_newest,       // the head's start is the lane's last SOT word
  input  logic        start_refused,     // lane 0's queue refused a start item
  input  logic [3:0]  lost,
  input  logic [3:0]  lane_ready,
  output logic [3:0]  pop,

  // SETTINGS
  input  logic        settings_taken,    // the store writes lane 0's time word
  input  logic [1:0]  cfg_lanes,
  input  logic        cfg_protocol,
  input  logic [11:0] cfg_window,
  input  logic [7:0]  cfg_wait,

  // HEADER TRACKER QUEUE
  input  logic [3:0]  queue_free,
  input  logic        queue_empty,
  output logic        push_valid,
  output logic        push_start,
  output logic        push_end,          // end marker, no bytes
  output logic [31:0] push_bytes,
  output logic [23:0] push_tag,
  output logic [2:0]  burst_width,       // 1, 2 or 4 bytes a group
  output logic        burst_protocol,
  output logic [23:0] burst_id
);

  // BURST SETTINGS
  // The lane count and protocol are taken in the cycle that the store writes lane 0's time word, which keeps
  // them for the stream path, and held until lane 0's SOT byte leaves the queue. Both paths then run a burst
  // on one setting. Between bursts they follow the registers a cycle late.
  logic [1:0] start_lanes;
  logic       start_protocol;
  logic       start_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_lanes <= 2'd2;
      start_protocol <= 1'b0;
    end else if (settings_taken || !start_held) begin
      start_lanes <= cfg_lanes;
      start_protocol <= cfg_protocol;
    end
  end

  // Lane 0's queue accepts or refuses a burst's start item in the cycle that the store writes its time word, or
  // later when the SOT word held no whole byte, and always before the next burst's time word. A refusal therefore
  // ends the hold of its own burst, and only the pop of the newest start item ends it otherwise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_held <= 1'b0;
    end else if (start_refused) begin
      start_held <= 1'b0;
    end else if (settings_taken) begin
      start_held <= 1'b1;
    end else if (pop[0] && head_valid[0] && head_start[0] && head_newest[0]) begin
      start_held <= 1'b0;
    end
  end

  // LANE SET
  logic [3:0] wanted;
  logic [2:0] wanted_width;

  always_comb begin
    case (start_lanes)
      2'd0:    wanted = 4'b0001;
      2'd1:    wanted = 4'b0011;
      default: wanted = 4'b1111;
    endcase
    case (start_lanes)
      2'd0:    wanted_width = 3'd1;
      2'd1:    wanted_width = 3'd2;
      default: wanted_width = 3'd4;
    endcase
  end

  // START TAG CHECK
  // The SOT tags of every pair of lanes are subtracted as they come.
  logic [3:0]         showing;
  logic               stale;             // an older start leaves, so the wait restarts
  logic [3:0]         showing_before;
  logic               all_showing;
  logic [11:0]        window;
  logic [8:0]         wait_limit;
  logic signed [23:0] distance [4][4];     // tag of lane k less tag of lane j, for j < k
  logic [3:0]         first_burst;
  logic [3:0]         same_burst;
  logic               checked;

  assign showing = wanted & head_valid & head_start & head_newest;
  assign stale = |(wanted & head_valid & head_start & ~head_newest);
  assign all_showing = (showing == wanted);

  // Both settings are registered, as they change only between bursts.
  always_ff @(posedge clk) begin
    window <= (cfg_window > 12'd224) ? 12'd224 : cfg_window;
    wait_limit <= {5'd0, window[7:4]} + {8'd0, window[3:0] != 4'd0} + {1'b0, cfg_wait};
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int k = j + 1; k < 4; k++) begin
        distance[j][k] <= start_tags[24*k +: 24] - start_tags[24*j +: 24];
      end
    end
  end

  // A lane is aligned when its SOT lies within the window of every SOT shown,
  // which is the window of the earliest. On a failure the lanes whose SOT lies
  // within 2,048 samples of the earliest are discarded: that holds one burst,
  // as the next burst starts at least 8,000 samples later.
  localparam logic signed [23:0] BURST_SPAN = 24'sd2048;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic in_window;
      logic in_span;
      in_window = showing[k];
      in_span = showing[k];
      for (int j = 0; j < 4; j++) begin
        if (j < k && showing[j] && distance[j][k] > signed'({12'd0, window})) begin
          in_window = 1'b0;
        end
        if (j > k && showing[j] && distance[k][j] < -signed'({12'd0, window})) begin
          in_window = 1'b0;
        end
        if (j < k && showing[j] && distance[j][k] > BURST_SPAN) begin
          in_span = 1'b0;
        end
        if (j > k && showing[j] && distance[k][j] < -BURST_SPAN) begin
          in_span = 1'b0;
        end
      end
      first_burst[k] <= in_window;
      same_burst[k] <= in_span;
    end
  end

  // The result holds for the lanes now showing when they showed the same in
  // the cycle before, the depth of the check above.
  always_ff @(posedge clk) begin
    showing_before <= showing;
  end

  assign checked = (showing != 4'd0) & (showing == showing_before);

  // BURST STATE
  logic [3:0]  burst_lanes;
  logic [3:0]  ready_seen;          // lane_ready, registered on arrival from the partition
  logic [2:0]  queued;
  logic        take_group;
  logic        finish;
  logic        running;
  logic        first_group;
  logic [8:0]  wait_timer;
  logic [5:0]  idle_timer;
  logic        group_ready;
  logic        queue_room;
  logic        end_seen;
  logic        broken;
  logic        end_room;
  logic        timed_out;
  logic        aligned;
  logic        discard;

  assign timed_out = (wait_timer >= wait_limit) | ((lost & showing) != 4'd0);
  assign aligned = all_showing & checked & (first_burst == wanted);
  assign discard = !running & checked & ((all_showing & (first_burst != wanted)) | (!all_showing & timed_out));
  assign group_ready = ((head_valid & burst_lanes) == burst_lanes) & ((head_end & burst_lanes) == 4'd0)
                     & (first_group | ((head_start & burst_lanes) == 4'd0));
  assign queue_room = queue_free >= {1'b0, burst_width} + {1'b0, queued};
  assign end_seen = ((head_valid & (head_end | (head_start & {4{!first_group}})) & burst_lanes) != 4'd0);
  assign broken = ((lost | ~ready_seen) & burst_lanes) != 4'd0 || idle_timer == 6'd63;
  assign end_room = queue_free > {1'b0, queued};

  always_ff @(posedge clk) begin
    ready_seen <= lane_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      first_group <= 1'b0;
      wait_timer <= '0;
      idle_timer <= '0;
      burst_width <= 3'd4;
      burst_lanes <= 4'b1111;
      burst_protocol <= 1'b0;
      burst_id <= '0;
    end else if (!running) begin
      if (showing == 4'd0 || discard || stale) begin
        wait_timer <= '0;
      end else if (wait_timer != 9'h1FF) begin
        wait_timer <= wait_timer + 9'd1;
      end
      if (aligned && queue_empty && !push_valid) begin
        running <= 1'b1;
        first_group <= 1'b1;
        idle_timer <= '0;
        wait_timer <= '0;
        burst_width <= wanted_width;
        burst_lanes <= wanted;
        burst_protocol <= start_protocol;
        burst_id <= start_tags[23:0];
      end
    end else begin
      if (take_group) begin
        first_group <= 1'b0;
        idle_timer <= '0;
      end else if (!group_ready && idle_timer != 6'd63) begin
        idle_timer <= idle_timer + 6'd1;
      end
      if ((end_seen || broken) && end_room) begin
        running <= 1'b0;
      end
    end
  end

  // POPS AND PUSHES
  assign finish = running & (end_seen | broken) & end_room;
  assign take_group = running & !finish & group_ready & queue_room;

  always_comb begin
    pop = head_valid & ~(running ? burst_lanes : wanted);
    if (!running) begin
      pop = pop | (wanted & head_valid & ~(head_start & head_newest));
      if (discard) begin
        pop = pop | same_burst;
      end
    end else if (finish) begin
      // A burst given up before its first group leaves still has its SOT bytes at the heads. They go with it,
      // or the same burst would align again and again while a lane is not ready.
      pop = pop | (burst_lanes & head_valid & (head_end | {4{first_group}}));
    end else if (take_group) begin
      pop = pop | burst_lanes;
    end
  end

  // The group goes to the tracker through a register. Its bytes count against
  // the tracker's free entries until the tracker has taken them.
  assign queued = !push_valid ? 3'd0 : push_end ? 3'd1 : burst_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= take_group | finish;
    end
  end

  // Bytes leave in lane order, one a lane.
  always_ff @(posedge clk) begin
    push_end <= finish;
    push_start <= take_group & first_group;
    push_tag <= head_tag;
    case (burst_width)
      3'd1:    push_bytes <= {24'd0, head_bytes[7:0]};
      3'd2:    push_bytes <= {16'd0, head_bytes[15:0]};
      default: push_bytes <= head_bytes;
    endcase
  end

endmodule
