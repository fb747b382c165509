// Reference grid: a bit grid at the configured UI without a loop, placed on the burst's first transition, that
// measures how far every later transition lies from it. The line holds HS-zero from the end of HS-settle to the
// sync, so the first transition is the sync's edge into its bit 3. Under jitter of up to half a sample on every
// edge, with the edges seen on whole-sample boundaries, every transition of the burst lies less than 2 samples from
// its own edge of this grid, and so belongs to the grid edge nearest to it. Halfway between the latest and the
// earliest transition against the grid lies the grid edge that those edges spread evenly about.
module lane_edge_grid (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_run,       // the word in the port register belongs to the burst
  input  logic              copy_run,       // the word in the copy belongs to the burst
  input  logic [16:0]       port_samples,   // the port register's word, with the last sample of the word before
  input  logic [16:0]       samples,        // the copy: [0] last sample of the word before, [i+1] is hs[i]
  input  logic [11:0]       ui_setting,     // samples per UI, 4.8
  output logic [12:0]       sync_centre,    // centre of the sync's last bit plus 2.5 samples, see SYNC CENTRE
  output logic signed [7:0] eye_offset      // the eye centre less the grid's, 1/32 sample, see EYE
);

  // TRANSITIONS
  // Boundary b lies between samples b-1 and b of a word. The grid is placed from the port register's word, a cycle
  // before the word reaches the copy, and the word in the copy is judged. Its boundaries 16 and 17 are the first
  // two of the port register's word.
  logic [15:0] port_transitions;
  logic [15:0] transitions;
  logic        before_transition;  // boundary 15 of the word before the copy's
  logic        anchored;           // the grid is placed
  logic [18:0] window;             // [i]: boundary i-1 of the copy's word, -1 to 17

  assign port_transitions = port_samples[15:0] ^ port_samples[16:1];
  assign transitions      = samples[15:0] ^ samples[16:1];
  assign window           = {port_transitions[1:0], transitions, before_transition};

  // UI MULTIPLES
  // The UI setting changes only while the lane is idle, so its multiples are registered.
  // advance[n] moves a grid edge on by n UI less a word, for a word that holds n edges.
  logic [14:0] ui_times [1:3];
  logic [14:0] advance [1:4];

  always_ff @(posedge clk) begin
    ui_times[1] <= 15'(ui_setting);
    ui_times[2] <= {2'b00, ui_setting, 1'b0};
    ui_times[3] <= 15'(ui_setting) + {2'b00, ui_setting, 1'b0};
    advance[1]  <= 15'(ui_setting) - 15'd4096;
    advance[2]  <= {2'b00, ui_setting, 1'b0} - 15'd4096;
    advance[3]  <= 15'(ui_setting) + {2'b00, ui_setting, 1'b0} - 15'd4096;
    advance[4]  <= {1'b0, ui_setting, 2'b00} - 15'd4096;
  end

  // GRID EDGES
  // edge_at[k] is grid edge k of the copy's word plus half a sample, in 1/256 sample from the word's start; the
  // edges below 16 samples lie in the word. Placed on the first transition, at boundary b, edge 0 is b exactly.
  // The edges of the next word lie as many UI on as this word holds edges, less the word.
  logic [3:0][14:0] edge_at;
  logic [3:0]       edge_in;
  logic [2:0]       edge_count;    // grid edges before the copy's word, up to 7
  logic [3:0]       first_boundary;
  logic             anchor_now;
  logic [2:0]       edges_in_word;
  logic [14:0]      word_advance;

  always_comb begin
    first_boundary = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (port_transitions[b]) begin
        first_boundary = 4'(b);
      end
    end
  end

  assign anchor_now = port_run && !anchored && port_transitions != 16'd0;

  // Edge 0 always lies in the word, and the edges rise, so those in it come first.
  always_comb begin
    edges_in_word = 3'd1;
    for (int k = 0; k < 4; k++) begin
      edge_in[k] = anchored && copy_run && edge_at[k][14:12] == 3'd0;
      if (k > 0 && edge_at[k][14:12] == 3'd0) begin
        edges_in_word = 3'(k + 1);
      end
    end
    word_advance = advance[edges_in_word];
  end

  always_ff @(posedge clk) begin
    if (anchor_now) begin
      edge_at[0] <= {3'd0, first_boundary, 8'd0};
      for (int k = 1; k < 4; k++) begin
        edge_at[k] <= {3'd0, first_boundary, 8'd0} + ui_times[k];
      end
      edge_count <= 3'd0;
    end else if (edge_in[0]) begin
      for (int k = 0; k < 4; k++) begin
        edge_at[k] <= edge_at[k] + word_advance;
      end
      edge_count <= 4'(edge_count) + 4'(edges_in_word) > 4'd7 ? 3'd7 : edge_count + edges_in_word;
    end
  end

  // DEVIATIONS
  // A grid edge at E + f (f in sixteenths) takes the transitions at boundaries E-1 to E+2, those less than 2 samples
  // from it, E+2 only where f is not 0. Against it a transition at boundary E + j lies j - f samples late, in
  // sixteenths 16j - f, which is 16(j-1) + (16 - f) where f is not 0. Grid edges 1 and 2, the sync's bits 4 and 5,
  // take no transition in a sync that a tracker can find, and a transition there does not count.
  logic [3:0]        edge_seen;
  logic signed [6:0] edge_latest [4];
  logic signed [6:0] edge_earliest [4];

  for (genvar k = 0; k < 4; k++) begin : g_edge
    logic [3:0] whole;
    logic [3:0] fraction;
    logic       exact;
    logic [3:0] near;
    logic [3:0] index;
    logic [1:0] latest_j;
    logic [1:0] earliest_j;

    assign whole    = edge_at[k][11:8];
    assign fraction = edge_at[k][7:4];
    assign exact    = edge_at[k][7:0] == 8'd0;
    assign near     = 4'(window >> whole) & {!exact, 3'b111} & {4{edge_in[k]}};
    assign index    = 4'(edge_count) + 4'(k);

    assign edge_seen[k] = near != 4'd0 && index != 4'd1 && index != 4'd2;

    always_comb begin
      latest_j   = 2'd0;
      earliest_j = 2'd3;
      for (int j = 0; j < 4; j++) begin
        if (near[j]) begin
          latest_j = 2'(j);
        end
      end
      for (int j = 3; j >= 0; j--) begin
        if (near[j]) begin
          earliest_j = 2'(j);
        end
      end
    end

    // j counts from boundary E-1, so the whole part is j - 1, or j - 2 with 16 - f below it.
    assign edge_latest[k]   = fraction == 4'd0 ? {3'(latest_j) - 3'd1, 4'd0}
                                               : {3'(latest_j) - 3'd2, 4'(5'd16 - 5'(fraction))};
    assign edge_earliest[k] = fraction == 4'd0 ? {3'(earliest_j) - 3'd1, 4'd0}
                                               : {3'(earliest_j) - 3'd2, 4'(5'd16 - 5'(fraction))};
  end

  // LATEST AND EARLIEST
  // Each grid edge's are registered before they join those of earlier words. They start from the first
  // transition's own place, 0.
  function automatic logic signed [6:0] later(input logic signed [6:0] a, input logic signed [6:0] b);
    return a > b ? a : b;
  endfunction

  function automatic logic signed [6:0] earlier(input logic signed [6:0] a, input logic signed [6:0] b);
    return a < b ? a : b;
  endfunction

  logic signed [6:0] late [4];
  logic signed [6:0] early [4];
  logic signed [6:0] latest;
  logic signed [6:0] earliest;
  logic signed [6:0] latest_next;
  logic signed [6:0] earliest_next;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      late[k]  <= edge_seen[k] ? edge_latest[k] : -7'sd64;
      early[k] <= edge_seen[k] ? edge_earliest[k] : 7'sd63;
    end
  end

  assign latest_next   = later(later(later(late[0], late[1]), later(late[2], late[3])), latest);
  assign earliest_next = earlier(earlier(earlier(early[0], early[1]), earlier(early[2], early[3])), earliest);

  always_ff @(posedge clk) begin
    if (!rst_n || !port_run && !copy_run) begin
      anchored          <= 1'b0;
      before_transition <= 1'b0;
      latest            <= 7'sd0;
      earliest          <= 7'sd0;
    end else begin
      before_transition <= transitions[15];
      if (anchor_now) begin
        anchored <= 1'b1;
      end
      latest   <= latest_next;
      earliest <= earliest_next;
    end
  end

  // EYE
  // Each edge lies within half a sample of its ideal place, so the ideal grid lies as far from the latest edge as
  // from the earliest, and the eye centre is off the grid's by the middle between them: in 1/32 sample their sum.
  always_ff @(posedge clk) begin
    eye_offset <= 8'(latest_next) + 8'(earliest_next);
  end

  // SYNC CENTRE
  // The centre of the sync's last bit lies 4.5 UI after the first transition's edge, half a sample before its
  // boundary. Plus 2.5 samples, as the trackers report their centres, it is kept in 1/16 sample from the start of
  // the word that was in the copy two cycles before, so it falls by a word, 256, every cycle. That is the frame in
  // which the winner selection latches it with the first report.
  logic [15:0] ui_times_half;

  assign ui_times_half = 16'(ui_setting) * 16'd9 >> 1;

  always_ff @(posedge clk) begin
    if (anchor_now) begin
      sync_centre <= 13'(({8'd0, first_boundary, 8'd0} + 20'(ui_times_half) + 20'd512) >> 4) + 13'd512;
    end else begin
      sync_centre <= sync_centre - 13'd256;
    end
  end

endmodule
