// Sync sequence search on one tracker's bits, with the delay that covers winner selection.
module lane_sync_search #(
  parameter int DELAY = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,                  // run of the bits presented now
  input  logic [3:0]      bits,
  input  logic [2:0]      bit_count,
  input  logic [3:0][4:0] bit_index,
  input  logic [3:0][8:0] bit_position,
  output logic            found,                // sync ends in this entry (first delay stage)
  output logic [8:0]      found_position,
  output logic            delayed_found,        // the same entry, DELAY stages later
  output logic [1:0]      delayed_found_bit,
  output logic [3:0]      delayed_bits,
  output logic [2:0]      delayed_count,
  output logic [3:0][4:0] delayed_index
);

  localparam logic [7:0] SYNC = 8'b1011_1000;   // 00011101, first bit in bit 0

  // MATCH
  // history[6] is the newest bit; ones at the start keep a partial history from matching.
  logic [6:0]  history;
  logic [10:0] sequence_bits;
  logic [3:0]  match;
  logic        any_match;
  logic [1:0]  match_bit;

  assign sequence_bits = {bits, history};

  for (genvar j = 0; j < 4; j++) begin : g_match
    assign match[j] = sequence_bits[j + 7 -: 8] == SYNC && 3'(j) < bit_count;
  end

  always_comb begin
    any_match = |match;
    if (match[0]) begin
      match_bit = 2'd0;
    end else if (match[1]) begin
      match_bit = 2'd1;
    end else if (match[2]) begin
      match_bit = 2'd2;
    end else begin
      match_bit = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      history <= 7'h7f;
    end else begin
      case (bit_count)
        3'd0:    history <= history;
        3'd1:    history <= sequence_bits[7:1];
        3'd2:    history <= sequence_bits[8:2];
        3'd3:    history <= sequence_bits[9:3];
        default: history <= sequence_bits[10:4];
      endcase
    end
  end

  // DELAY LINE
  logic [DELAY-1:0]           stage_found;
  logic [DELAY-1:0][1:0]      stage_found_bit;
  logic [DELAY-1:0][3:0]      stage_bits;
  logic [DELAY-1:0][2:0]      stage_count;
  logic [DELAY-1:0][3:0][4:0] stage_index;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      stage_found[0] <= 1'b0;
      stage_count[0] <= 3'd0;
    end else begin
      stage_found[0] <= any_match;
      stage_count[0] <= bit_count;
    end
    stage_found_bit[0] <= match_bit;
    stage_bits[0]      <= bits;
    stage_index[0]     <= bit_index;
    found_position     <= bit_position[match_bit];
  end

  for (genvar s = 1; s < DELAY; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_found[s] <= 1'b0;
        stage_count[s] <= 3'd0;
      end else begin
        stage_found[s] <= stage_found[s - 1];
        stage_count[s] <= stage_count[s - 1];
      end
      stage_found_bit[s] <= stage_found_bit[s - 1];
      stage_bits[s]      <= stage_bits[s - 1];
      stage_index[s]     <= stage_index[s - 1];
    end
  end

  assign found             = stage_found[0];
  assign delayed_found     = stage_found[DELAY-1];
  assign delayed_found_bit = stage_found_bit[DELAY-1];
  assign delayed_bits      = stage_bits[DELAY-1];
  assign delayed_count     = stage_count[DELAY-1];
  assign delayed_index     = stage_index[DELAY-1];

endmodule
