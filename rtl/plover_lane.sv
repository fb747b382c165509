// Lane partition: clock recovery, packing and the elastic buffer into core_clk.
module plover_lane #(
  parameter int TRACKERS = 10
) (
  // LANE SIDE (west edge)
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [15:0] hs,             // hs[0] is the earliest sample
  input  logic        lp_dp,
  input  logic        lp_dn,

  // CORE SIDE (east edge)
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [19:0] tb_gray,        // timebase, Gray code, core_clk
  input  logic [31:0] set_data,       // tracker settings, held while set_req differs from set_ack
  input  logic        set_req,
  output logic        set_ack,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        lane_ready,     // lane side out of reset
  output logic        burst_active,
  output logic        burst_locked,
  output logic        burst_error,    // one cycle per burst that ended without a sync

  // TEST
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic lane_clock;
  logic core_clock;
  logic lane_reset_n;
  logic core_reset_n;

  plover_clock_mux u_lane_clock_mux (
    .clk_func  (lane_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clock)
  );

  plover_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  plover_reset_sync u_lane_reset_sync (
    .clk       (lane_clock),
    .rst_in_n  (lane_rst_n),
    .rst_out_n (lane_reset_n)
  );

  plover_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  logic lane_running;
  logic lane_reset_aged;
  logic core_running;
  logic core_reset_aged;
  logic core_running_seen;
  logic lane_running_seen;

  lane_domain_state u_lane_state (
    .clk        (lane_clock),
    .rst_n      (lane_reset_n),
    .running    (lane_running),
    .reset_aged (lane_reset_aged)
  );

  lane_domain_state u_core_state (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .running    (core_running),
    .reset_aged (core_reset_aged)
  );

  // SETTINGS
  logic [11:0] ui;
  logic [3:0]  proportional_shift;
  logic [3:0]  integral_shift;
  logic [3:0]  lock_threshold;
  logic [7:0]  settle_cycles;
  logic        burst_open;

  lane_settings u_settings (
    .lane_clk           (lane_clock),
    .lane_rst_n         (lane_reset_n),
    .lane_running       (lane_running),
    .core_running_seen  (core_running_seen),
    .load_allowed       (!burst_open),
    .set_data           (set_data),
    .set_req            (set_req),
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .set_ack            (set_ack),
    .ui                 (ui),
    .proportional_shift (proportional_shift),
    .integral_shift     (integral_shift),
    .lock_threshold     (lock_threshold),
    .settle_cycles      (settle_cycles)
  );

  // TIMEBASE
  logic [19:0] time_count;

  lane_timebase u_timebase (
    .clk           (lane_clock),
    .rst_n         (lane_reset_n),
    .timebase_gray (tb_gray),
    .time_count    (time_count)
  );

  // LP DECODER
  logic track;
  logic exit_ahead;
  logic track_soon;
  logic burst_stop;

  lane_lp_decoder u_lp_decoder (
    .clk           (lane_clock),
    .rst_n         (lane_reset_n),
    .lp_dp         (lp_dp),
    .lp_dn         (lp_dn),
    .settle_cycles (settle_cycles),
    .burst_open    (burst_open),
    .track         (track),
    .exit_ahead    (exit_ahead),
    .track_soon    (track_soon),
    .burst_stop    (burst_stop)
  );

  // PORT REGISTER AND SAMPLE COPIES
  // One copy per pair of trackers keeps the sample fan-out at two trackers a net.
  localparam int PAIRS = (TRACKERS + 1) / 2;

  logic [15:0] hs_port;
  logic        last_sample;

  always_ff @(posedge lane_clock) begin
    hs_port     <= hs;
    last_sample <= hs_port[15];
  end

  logic [PAIRS-1:0][16:0] pair_samples;
  logic [PAIRS-1:0]       pair_clock_on;

  // A pair's copy is clocked whenever one of its trackers is, and otherwise holds its word,
  // so the sample word stops toggling the logic of gated trackers.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic        copy_clock;
    logic [16:0] sample_copy;

    plover_icg u_copy_gate (
      .clk         (lane_clock),
      .enable      (pair_clock_on[p]),
      .test_enable (scan_en),
      .clk_gated   (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      sample_copy <= {hs_port, last_sample};
    end

    assign pair_samples[p] = sample_copy;
  end

  // CONTROL PIPELINE
  // Track, stop and the timebase travel beside the samples, stage for stage. Below 8 trackers the
  // winner selection takes one cycle more, and so does the delay line.
  localparam int DELAY = TRACKERS < 8 ? 5 : 4;

  logic              copy_track;
  logic [19:0]       copy_time;
  logic              bits_track;
  logic              bits_stop;
  logic [19:0]       bits_time;
  logic              copy_stop;
  logic [DELAY-1:0]  delay_stop;
  logic [DELAY-1:0][19:0] delay_time;

  always_ff @(posedge lane_clock) begin
    if (!lane_reset_n) begin
      copy_track <= 1'b0;
      copy_stop  <= 1'b0;
      bits_track <= 1'b0;
      bits_stop  <= 1'b0;
      delay_stop <= '0;
    end else begin
      copy_track <= track;
      copy_stop  <= burst_stop;
      bits_track <= copy_track;
      bits_stop  <= copy_stop;
      delay_stop <= {delay_stop[DELAY-2:0], bits_stop};
    end
    copy_time  <= time_count;
    bits_time  <= copy_time;
    delay_time <= {delay_time[DELAY-2:0], bits_time};
  end

  // TRACKER CLOCKS
  // Every tracker takes its seed in a window around the LP exit, from LP-00 at the LP filter's
  // input until 4 cycles after the burst opens, since a settings load can change the seed until
  // the burst opens. It is clocked again from the cycle before track rises until the choice,
  // or to the end of a burst without a choice, and the winner alone until the burst has left
  // the control pipeline.
  logic                chosen;
  logic [3:0]          winner;
  logic                burst_open_last;
  logic [2:0]          burst_age;        // the burst opened 1 to 3 cycles ago
  logic                seed_window;
  logic                burst_running;
  logic                all_trackers;
  logic [TRACKERS-1:0] tracker_clock_next;
  logic [2*PAIRS-1:0]  pair_trackers_next;
  logic [TRACKERS-1:0] tracker_clock_on;

  assign seed_window = exit_ahead
                    || (burst_open && !burst_open_last)
                    || burst_age != 3'd0;

  assign burst_running = track
                      || track_soon
                      || burst_stop
                      || copy_stop
                      || bits_stop
                      || delay_stop[DELAY-2:0] != '0;

  assign all_trackers = seed_window || (burst_running && !chosen);

  always_comb begin
    for (int k = 0; k < TRACKERS; k++) begin
      tracker_clock_next[k] = all_trackers || (chosen && winner == 4'(k));
    end
  end

  assign pair_trackers_next = (2 * PAIRS)'(tracker_clock_next);

  always_ff @(posedge lane_clock) begin
    if (!lane_reset_n) begin
      burst_open_last  <= 1'b0;
      burst_age        <= 3'd0;
      tracker_clock_on <= '0;
      pair_clock_on    <= '0;
    end else begin
      burst_open_last  <= burst_open;
      burst_age        <= {burst_age[1:0], burst_open && !burst_open_last};
      tracker_clock_on <= tracker_clock_next;
      for (int p = 0; p < PAIRS; p++) begin
        pair_clock_on[p] <= pair_trackers_next[2 * p] || pair_trackers_next[2 * p + 1];
      end
    end
  end

  // A gated tracker can hold a found flag from its last burst. The flag reaches the winner
  // selection only in the cycles in which the search can have set it, after a cycle with
  // bits_track high, and release 1.2's flag is low in every other cycle.
  logic                found_window;
  logic [TRACKERS-1:0] found_seen;

  always_ff @(posedge lane_clock) begin
    if (!lane_reset_n) begin
      found_window <= 1'b0;
    end else begin
      found_window <= bits_track;
    end
  end

  assign found_seen = found & {TRACKERS{found_window}};

  // TRACKERS
  logic [TRACKERS-1:0]           found;
  logic [TRACKERS-1:0][8:0]      found_position;
  logic [TRACKERS-1:0]           delayed_found;
  logic [TRACKERS-1:0][1:0]      delayed_found_bit;
  logic [TRACKERS-1:0][3:0]      delayed_bits;
  logic [TRACKERS-1:0][2:0]      delayed_count;
  logic [TRACKERS-1:0][3:0][4:0] delayed_index;
  logic [TRACKERS-1:0]           tracker_locked;

  for (genvar k = 0; k < TRACKERS; k++) begin : g_tracker
    logic            tracker_clock;
    logic [3:0]      bits;
    logic [2:0]      bit_count;
    logic [3:0][4:0] bit_index;
    logic [3:0][8:0] bit_position;

    plover_icg u_tracker_gate (
      .clk         (lane_clock),
      .enable      (tracker_clock_on[k]),
      .test_enable (scan_en),
      .clk_gated   (tracker_clock)
    );

    lane_tracker #(
      .INDEX        (k),
      .TRACKERS (TRACKERS)
    ) u_tracker (
      .clk                (tracker_clock),
      .rst_n              (lane_reset_n),
      .run                (track),
      .classify_run       (copy_track),
      .samples            (pair_samples[k / 2]),
      .ui_setting         (ui),
      .proportional_shift (proportional_shift),
      .integral_shift     (integral_shift),
      .lock_threshold     (lock_threshold),
      .bits               (bits),
      .bit_count          (bit_count),
      .bit_index          (bit_index),
      .bit_position       (bit_position),
      .locked             (tracker_locked[k])
    );

    lane_sync_search #(
      .DELAY (DELAY)
    ) u_search (
      .clk               (tracker_clock),
      .rst_n             (lane_reset_n),
      .run               (bits_track),
      .bits              (bits),
      .bit_count         (bit_count),
      .bit_index         (bit_index),
      .bit_position      (bit_position),
      .found             (found[k]),
      .found_position    (found_position[k]),
      .delayed_found     (delayed_found[k]),
      .delayed_found_bit (delayed_found_bit[k]),
      .delayed_bits      (delayed_bits[k]),
      .delayed_count     (delayed_count[k]),
      .delayed_index     (delayed_index[k])
    );
  end

  // REFERENCE GRID
  // Below 8 trackers the winner selection reads a reference grid. It has its own copy of the sample word, is
  // placed from the port register's word, a cycle ahead of the copies, and is clocked with the trackers until the
  // choice.
  logic [12:0]       grid_centre;
  logic signed [7:0] grid_eye_offset;

  if (TRACKERS < 8) begin : g_grid
    logic        grid_clock_on;
    logic        grid_clock;
    logic [16:0] grid_samples;

    always_ff @(posedge lane_clock) begin
      if (!lane_reset_n) begin
        grid_clock_on <= 1'b0;
      end else begin
        grid_clock_on <= all_trackers;
      end
    end

    plover_icg u_grid_gate (
      .clk         (lane_clock),
      .enable      (grid_clock_on),
      .test_enable (scan_en),
      .clk_gated   (grid_clock)
    );

    always_ff @(posedge grid_clock) begin
      grid_samples <= {hs_port, last_sample};
    end

    lane_edge_grid u_grid (
      .clk          (grid_clock),
      .rst_n        (lane_reset_n),
      .port_run     (track),
      .copy_run     (copy_track),
      .port_samples ({hs_port, last_sample}),
      .samples      (grid_samples),
      .ui_setting   (ui),
      .sync_centre  (grid_centre),
      .eye_offset   (grid_eye_offset)
    );
  end else begin : g_no_grid
    assign grid_centre     = 13'd0;
    assign grid_eye_offset = 8'sd0;
  end

  // WINNER AND PACKER
  logic [3:0]      stream_bits;
  logic [2:0]      stream_count;
  logic [3:0][4:0] stream_index;
  logic            stream_start;
  logic            stream_stop;
  logic            stream_abort;
  logic [19:0]     stream_time;
  logic            locked;
  logic            no_sync;
  logic            packed_valid;
  logic [63:0]     packed_word;

  lane_winner #(
    .TRACKERS (TRACKERS)
  ) u_winner (
    .clk               (lane_clock),
    .rst_n             (lane_reset_n),
    .scan_en           (scan_en),
    .found             (found_seen),
    .found_position    (found_position),
    .delayed_found     (delayed_found),
    .delayed_found_bit (delayed_found_bit),
    .delayed_bits      (delayed_bits),
    .delayed_count     (delayed_count),
    .delayed_index     (delayed_index),
    .tracker_locked    (tracker_locked),
    .grid_centre       (grid_centre),
    .grid_eye_offset   (grid_eye_offset),
    .delayed_stop      (delay_stop[DELAY-1]),
    .delayed_time      (delay_time[DELAY-1]),
    .stream_bits       (stream_bits),
    .stream_count      (stream_count),
    .stream_index      (stream_index),
    .stream_start      (stream_start),
    .stream_stop       (stream_stop),
    .stream_abort      (stream_abort),
    .stream_time       (stream_time),
    .burst_locked      (locked),
    .burst_no_sync     (no_sync),
    .chosen            (chosen),
    .winner            (winner)
  );

  lane_packer u_packer (
    .clk          (lane_clock),
    .rst_n         (lane_reset_n),
    .scan_en      (scan_en),
    .stream_bits  (stream_bits),
    .stream_count (stream_count),
    .stream_index (stream_index),
    .stream_start (stream_start),
    .stream_stop  (stream_stop),
    .stream_abort (stream_abort),
    .stream_time  (stream_time),
    .word_valid   (packed_valid),
    .word         (packed_word)
  );

  // ELASTIC BUFFER AND STATUS
  lane_elastic u_elastic (
    .lane_clk          (lane_clock),
    .lane_rst_n        (lane_reset_n),
    .lane_running      (lane_running),
    .lane_reset_aged   (lane_reset_aged),
    .write_valid       (packed_valid),
    .write_word        (packed_word),
    .core_running_seen (core_running_seen),
    .core_clk          (core_clock),
    .core_rst_n        (core_reset_n),
    .core_running      (core_running),
    .core_reset_aged   (core_reset_aged),
    .lane_running_seen (lane_running_seen),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .scan_en           (scan_en)
  );

  lane_status u_status (
    .lane_clk          (lane_clock),
    .lane_rst_n        (lane_reset_n),
    .lane_reset_aged   (lane_reset_aged),
    .core_running_seen (core_running_seen),
    .burst_open        (burst_open),
    .locked            (locked),
    .no_sync           (no_sync),
    .core_clk          (core_clock),
    .core_rst_n        (core_reset_n),
    .core_running      (core_running),
    .lane_running_seen (lane_running_seen),
    .lane_ready        (lane_ready),
    .burst_active      (burst_active),
    .burst_locked      (burst_locked),
    .burst_error       (burst_error)
  );

  // SCAN
  // Chains are stitched in the layout; the outputs stay low until then.
  assign scan_out = '0;

endmodule
