// Edges of one partition's gated tracker clocks, judged against the lane's LP exit, burst and choice.
module plover_gating_monitor #(
  parameter int TRACKERS   = 10,
  parameter int LANE       = 0,
  parameter int TAIL       = 1,       // edges after the one that enters CHOSEN in which every tracker is clocked
  parameter int SEED_START = 2,       // first edge of the seed window after the one that starts the LP exit
  parameter int SEED_END   = 5,       // last edge of the seed window after the one that raises burst_open
  parameter int RESEED     = 4,       // clocked edges with track low that take a new UI into every seed register
  parameter int DRAIN      = 7,       // edges after the one that lowers track, every tracker's without a choice
  parameter int WIN_DRAIN  = 1,       // edges after the one that ends CHOSEN, the winner's
  parameter int NEAR       = 8        // lane cycles after a burst's end or a settings load, for the report
) (
  input logic                lane_clock,
  input logic                lane_reset_n,
  input logic                core_reset_n,
  input logic                test_mode,
  input logic                scan_en,
  input logic                exit_start,    // LP-01 has given way to a raw LP-00 sample
  input logic                burst_open,
  input logic                track,
  input logic                chosen,
  input logic [3:0]          winner,
  input logic [11:0]         ui,
  input logic                acknowledge,   // flips at each settings load
  input logic [TRACKERS-1:0] clock_on,
  input logic [TRACKERS-1:0] tracker_clock
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam int SHOWN = 8;

  // EDGE COUNTS
  longint edges [TRACKERS] = '{default: 0};
  longint edges_seen [TRACKERS] = '{default: 0};

  for (genvar k = 0; k < TRACKERS; k++) begin : g_edges
    always @(posedge tracker_clock[k]) begin
      edges[k]++;
    end
  end

  // FIGURES AND FAULTS
  longint gated = 0;
  longint tracker_cycles = 0;
  int     bursts = 0;
  int     choices = 0;
  int     loser_clocked = 0;          // a loser's edge from TAIL + 1 edges after the choice to the next seed window
  int     flush_edges = 0;            // those of them just after the burst's end
  int     load_edges = 0;             // those of them just after a settings load
  int     seed_missed = 0;            // a tracker without an edge in the re-seed window
  int     missed = 0;                 // a tracker without an edge from the edge that raises track to the choice,
                                      // or to the drain's end without one
  int     stale_seed = 0;             // a tracker that starts a burst without RESEED seed loads since the UI changed
  int     winner_missed = 0;          // the winner without an edge from the choice to its drain's end
  int     enable_differs = 0;         // an edge that tracker_clock_on did not ask for, or the reverse
  int     shift_missed = 0;           // a tracker without an edge while scan_en is high
  int     shown = 0;

  function automatic int faults();
    return loser_clocked + seed_missed + missed + stale_seed + winner_missed + enable_differs + shift_missed;
  endfunction

  function automatic void miss(input string text);
    if (shown < SHOWN) begin
      $display("MISS gating lane %0d at %0t: %s", LANE, $realtime, text);
    end
    shown++;
  endfunction

  // The state before each edge is the one sampled at the falling edge before it.
  logic                reset_before = 1'b0;
  logic                scan_before = 1'b0;
  logic                exit_before = 1'b0;
  logic                open_before = 1'b0;
  logic                track_before = 1'b0;
  logic                chosen_before = 1'b0;
  logic [11:0]         ui_before = '0;
  logic                acknowledge_before = 1'b0;
  logic [TRACKERS-1:0] clock_on_before = '0;
  int                  seeds [TRACKERS];
  bit                  suspended = 1'b1;       // from a lane or core reset, or test mode, to the next LP exit
  bit                  running = 1'b0;         // every tracker, from the edge that raises track to the choice
  bit                  winner_running = 1'b0;
  bit                  chose = 1'b0;           // a choice since the edge that raised track
  int                  drain_left = 0;
  int                  winner_drain_left = 0;
  bit                  forbidden = 1'b0;       // losers, from TAIL + 1 edges after the choice to the next seed window
  int                  tail_left = 0;
  int                  seed_wait = -1;         // edges to the re-seed window, -1 outside an LP exit
  bit                  seeding = 1'b0;
  int                  seed_left = -1;         // edges left in the window once burst_open has risen
  int                  flush_left = 0;
  int                  load_left = 0;
  int                  held_winner = 0;

  always @(negedge lane_clock) begin
    logic [TRACKERS-1:0] clocked;
    bit                  exit_now;
    bit                  open_now;
    bit                  track_now;
    for (int k = 0; k < TRACKERS; k++) begin
      clocked[k] = edges[k] != edges_seen[k];
      edges_seen[k] = edges[k];
    end
    exit_now = exit_start === 1'b1 && exit_before !== 1'b1;
    open_now = burst_open === 1'b1 && open_before !== 1'b1;
    track_now = track === 1'b1 && track_before !== 1'b1;

    // Gated clocks run in shift whatever their enable.
    if (scan_before === 1'b1 && ~clocked != '0) begin
      shift_missed++;
      miss($sformatf("trackers %b not clocked in shift", ~clocked));
    end

    // A reset of either domain, or test mode, ends every other judgement until the next LP exit.
    if (lane_reset_n !== 1'b1 || reset_before !== 1'b1 || core_reset_n !== 1'b1 || test_mode !== 1'b0) begin
      suspended = 1'b1;
      running = 1'b0;
      winner_running = 1'b0;
      drain_left = 0;
      winner_drain_left = 0;
      tail_left = 0;
      forbidden = 1'b0;
      seed_wait = -1;
      seeding = 1'b0;
      seed_left = -1;
    end

    if (lane_reset_n === 1'b1 && reset_before === 1'b1) begin
      tracker_cycles += TRACKERS;
      gated += TRACKERS - $countones(clocked);
    end

    // Seed loads since the UI last changed, counted from the end of the last running cycle
    for (int k = 0; k < TRACKERS; k++) begin
      if (lane_reset_n !== 1'b1 || track_before === 1'b1 || ui !== ui_before) begin
        seeds[k] = 0;
      end else if (clocked[k]) begin
        seeds[k]++;
      end
    end

    if (suspended) begin
      if (open_now && lane_reset_n === 1'b1 && core_reset_n === 1'b1 && test_mode === 1'b0) begin
        suspended = 1'b0;
        seeding = 1'b1;
        seed_left = SEED_END;
      end
    end else begin
      if (scan_before === 1'b0 && clocked !== clock_on_before) begin
        enable_differs++;
        miss($sformatf("tracker clocks %b, tracker_clock_on before the edge %b", clocked, clock_on_before));
      end

      // Required edges
      if (seeding && ~clocked != '0) begin
        seed_missed++;
        miss($sformatf("trackers %b not clocked in the re-seed window", ~clocked));
      end
      if ((running || track_now || drain_left > 0) && ~clocked != '0) begin
        missed++;
        miss($sformatf("trackers %b not clocked between the edge that raises track and the choice, or the drain's end",
                       ~clocked));
      end
      if ((winner_running || winner_drain_left > 0) && !clocked[held_winner]) begin
        winner_missed++;
        miss($sformatf("winner %0d not clocked between the choice and its drain's end", held_winner));
      end
      drain_left -= drain_left > 0;
      winner_drain_left -= winner_drain_left > 0;

      // Forbidden edges
      if (forbidden && tail_left == 0) begin
        for (int k = 0; k < TRACKERS; k++) begin
          if (k != held_winner && clocked[k]) begin
            loser_clocked++;
            flush_edges += flush_left > 0;
            load_edges += load_left > 0;
            miss($sformatf("tracker %0d clocked after the choice of tracker %0d%s", k, held_winner,
                           flush_left > 0 ? ", just after the burst's end" :
                           load_left > 0 ? ", just after a settings load" : ""));
          end
        end
      end else if (tail_left > 0) begin
        tail_left--;
        running = tail_left > 0;
      end
      flush_left -= flush_left > 0;
      load_left -= load_left > 0;

      // The re-seed window runs from SEED_START edges after the LP exit starts to SEED_END edges after
      // burst_open rises, and closes early if the exit falls back to LP.
      if (seed_left > 0) begin
        seed_left--;
        if (seed_left == 0) begin
          seeding = 1'b0;
          seed_left = -1;
        end
      end
      if (exit_now) begin
        forbidden = 1'b0;
        seed_wait = SEED_START;
      end
      if (seed_wait > 0) begin
        seed_wait--;
        if (seed_wait == 0) begin
          seeding = 1'b1;
          seed_wait = -1;
        end
      end
      if (open_now) begin
        forbidden = 1'b0;
        seeding = 1'b1;
        seed_wait = -1;
        seed_left = SEED_END;
      end
      if (exit_start !== 1'b1 && burst_open !== 1'b1 && seed_left < 0) begin
        seeding = 1'b0;
        seed_wait = -1;
      end

      // The edge that raises track is the last that can load the seed.
      if (track_now) begin
        bursts++;
        for (int k = 0; k < TRACKERS; k++) begin
          if (seeds[k] < RESEED) begin
            stale_seed++;
            miss($sformatf("tracker %0d starts a burst after %0d seed loads with track low since the UI changed",
                           k, seeds[k]));
          end
        end
        running = 1'b1;
        chose = 1'b0;
      end
      if (chosen === 1'b1 && chosen_before !== 1'b1) begin
        choices++;
        running = TAIL > 0;
        chose = 1'b1;
        drain_left = 0;
        winner_running = 1'b1;
        forbidden = 1'b1;
        tail_left = TAIL;
        held_winner = int'(winner);
      end
      if (track !== 1'b1 && track_before === 1'b1) begin
        drain_left = running && !chose ? DRAIN : 0;
        running = 1'b0;
      end
      if (chosen !== 1'b1 && chosen_before === 1'b1 && winner_running) begin
        winner_drain_left = WIN_DRAIN;
        winner_running = 1'b0;
      end
      if (burst_open !== 1'b1 && open_before === 1'b1) begin
        flush_left = NEAR;
      end
      if (acknowledge !== acknowledge_before || ui !== ui_before) begin
        load_left = NEAR;
      end
    end

    reset_before = lane_reset_n;
    scan_before = scan_en;
    exit_before = exit_start;
    open_before = burst_open;
    track_before = track;
    chosen_before = chosen;
    ui_before = ui;
    acknowledge_before = acknowledge;
    clock_on_before = clock_on;
  end

  task automatic report();
    if (LANE == 0) begin
      $display("GATING rule: every tracker with an edge from %0d edges after the LP exit starts (REQUEST, raw LP-00) to %0d after burst_open rises, and from the edge that raises track to %0d after the one that enters CHOSEN (%0d after the one that lowers track without a choice), with %0d seed loads since the UI last changed; the winner to %0d after the one that ends CHOSEN; losers without an edge from the choice's last to the next LP exit; every tracker clocked in shift; nothing else judged from a lane or core reset or test mode to the next rise of burst_open",
               SEED_START, SEED_END, TAIL, DRAIN, RESEED, WIN_DRAIN);
    end
    $display("GATING lane %0d: %0d bursts, %0d choices, %0d of %0d tracker-cycles gated (%0.1f%%)", LANE, bursts,
             choices, gated, tracker_cycles, tracker_cycles == 0 ? 0.0 : 100.0 * real'(gated) / real'(tracker_cycles));
    $display("GATING lane %0d: %0d loser edges after the choice, %0d of them within %0d cycles of the burst's end and %0d of a settings load",
             LANE, loser_clocked, flush_edges, NEAR, load_edges);
    $display("GATING lane %0d: trackers missed in %0d re-seed cycles and %0d cycles before the choice, %0d stale seeds, %0d winner edges missed, %0d edges against tracker_clock_on, %0d cycles with trackers missed in shift",
             LANE, seed_missed, missed, stale_seed, winner_missed, enable_differs, shift_missed);
    if (loser_clocked != 0) begin
      $display("FAULT gating lane %0d: losers clocked after the choice", LANE);
    end
    if (seed_missed != 0) begin
      $display("FAULT gating lane %0d: trackers not clocked in the re-seed window", LANE);
    end
    if (missed != 0) begin
      $display("FAULT gating lane %0d: trackers not clocked between the first running cycle and the choice", LANE);
    end
    if (stale_seed != 0) begin
      $display("FAULT gating lane %0d: trackers started with a stale seed", LANE);
    end
    if (winner_missed != 0) begin
      $display("FAULT gating lane %0d: winner not clocked to the burst's end", LANE);
    end
    if (shift_missed != 0) begin
      $display("FAULT gating lane %0d: trackers not clocked in shift", LANE);
    end
    if (enable_differs != 0) begin
      $display("FAULT gating lane %0d: tracker clocks against tracker_clock_on", LANE);
    end
    $display("FIGURE gated_tracker_cycles_lane%0d %0d", LANE, gated);
  endtask

endmodule
