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
  // sixteenths 16j - f, which is 16(j-1) + (16 - f) where f is not 0. Grid edges 0, 3 and 4 are the sync's edges
  // into its bits 3, 6 and 7, and those from 5 on are data edges. Those of bits 4 and 5 take no transition in a
  // sync that a tracker can find, and a transition there counts in neither.
  logic [3:0]        edge_sync;
  logic [3:0]        edge_data;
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

    assign edge_sync[k] = near != 4'd0 && (index == 4'd0 || index == 4'd3 || index == 4'd4);
    assign edge_data[k] = near != 4'd0 && index >= 4'd5;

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

  // LATEST AND EARLIEST OF THE WORD
  // Each grid edge's are registered, kept apart for the sync's edges and the data edges, before they join those of
  // earlier words.
  function automatic logic signed [6:0] later(input logic signed [6:0] a, input logic signed [6:0] b);
    return a > b ? a : b;
  endfunction

  function automatic logic signed [6:0] earlier(input logic signed [6:0] a, input logic signed [6:0] b);
    return a < b ? a : b;
  endfunction

  logic signed [6:0] sync_late [4];
  logic signed [6:0] sync_early [4];
  logic signed [6:0] data_late [4];
  logic signed [6:0] data_early [4];
  logic              word_data;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      sync_late[k]  <= edge_sync[k] ? edge_latest[k] : -7'sd64;
      sync_early[k] <= edge_sync[k] ? edge_earliest[k] : 7'sd63;
      data_late[k]  <= edge_data[k] ? edge_latest[k] : -7'sd64;
      data_early[k] <= edge_data[k] ? edge_earliest[k] : 7'sd63;
    end
    word_data <= edge_data != 4'd0;
  end

  logic signed [6:0] word_latest_sync;
  logic signed [6:0] word_earliest_sync;
  logic signed [6:0] word_latest_data;
  logic signed [6:0] word_earliest_data;

  assign word_latest_sync   = later(later(sync_late[0], sync_late[1]), later(sync_late[2], sync_late[3]));
  assign word_earliest_sync = earlier(earlier(sync_early[0], sync_early[1]), earlier(sync_early[2], sync_early[3]));
  assign word_latest_data   = later(later(data_late[0], data_late[1]), later(data_late[2], data_late[3]));
  assign word_earliest_data = earlier(earlier(data_early[0], data_early[1]), earlier(data_early[2], data_early[3]));

  // LATEST AND EARLIEST OF THE BURST
  // The sync's start from the first transition's own place, 0.
  logic signed [6:0] latest_sync;
  logic signed [6:0] earliest_sync;
  logic signed [6:0] latest_data;
  logic signed [6:0] earliest_data;
  logic              data_seen;
  logic signed [6:0] latest_sync_next;
  logic signed [6:0] earliest_sync_next;
  logic signed [6:0] latest_data_next;
  logic signed [6:0] earliest_data_next;
  logic              data_next;

  assign latest_sync_next   = later(word_latest_sync, latest_sync);
  assign earliest_sync_next = earlier(word_earliest_sync, earliest_sync);
  assign latest_data_next   = data_seen ? later(word_latest_data, latest_data) : word_latest_data;
  assign earliest_data_next = data_seen ? earlier(word_earliest_data, earliest_data) : word_earliest_data;
  assign data_next          = data_seen || word_data;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_run && !copy_run) begin
      anchored          <= 1'b0;
      data_seen         <= 1'b0;
      before_transition <= 1'b0;
      latest_sync       <= 7'sd0;
      earliest_sync     <= 7'sd0;
    end else begin
      before_transition <= transitions[15];
      if (anchor_now) begin
        anchored <= 1'b1;
      end
      data_seen     <= data_next;
      latest_sync   <= latest_sync_next;
      earliest_sync <= earliest_sync_next;
    end
  end

  always_ff @(posedge clk) begin
    latest_data   <= latest_data_next;
    earliest_data <= earliest_data_next;
  end

  // EYE
  // The eye centre lies off the grid's by the middle between the latest and the earliest data edge, or between
  // those of the sync's edges while no data edge has been seen. Later bits are bounded by data edges alone, and
  // the sync's edges can lie up to a sample to one side of them. In 1/32 sample that middle is their sum.
  always_ff @(posedge clk) begin
    eye_offset <= data_next ? 8'(latest_data_next) + 8'(earliest_data_next)
                            : 8'(latest_sync_next) + 8'(earliest_sync_next);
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
