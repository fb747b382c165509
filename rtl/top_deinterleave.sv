// De-interleaver: one byte a lane in lane order, four bytes a cycle at most.
module top_deinterleave (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [3:0]       lanes_on,         // 0001, 0011 or 1111

  // LANE BUFFERS
  input  logic [3:0][31:0] lane_bytes,
  input  logic [3:0][3:0]  lane_level,
  input  logic [3:0]       lane_ended,
  input  logic [3:0][23:0] lane0_tags,
  output logic [3:0][2:0]  take,

  // BYTE GROUPS
  output logic             out_valid,
  output logic [31:0]      out_bytes,
  output logic [2:0]       out_count,
  output logic [3:0][23:0] out_tags,         // tag of each byte's group on the lowest lane
  output logic             out_end,
  input  logic             out_ready
);

  logic       finished;
  logic       load;
  logic [2:0] rounds_max;
  logic [2:0] rounds;
  logic [3:0] empty_lane;
  logic [2:0] first_empty;
  logic       any_empty;
  logic       final_round;
  logic       emit;
  logic [2:0] count;

  assign load = !out_valid | out_ready;

  always_comb begin
    case (lanes_on)
      4'b0001: rounds_max = 3'd4;
      4'b0011: rounds_max = 3'd2;
      default: rounds_max = 3'd1;
    endcase
  end

  // FULL ROUNDS
  always_comb begin
    rounds = rounds_max;
    for (int k = 0; k < 4; k++) begin
      if (lanes_on[k] && lane_level[k] < {1'b0, rounds}) begin
        rounds = lane_level[k][2:0];
      end
    end
  end

  // The stream ends at the first lane that runs out of bytes for good. Bytes left on later
  // lanes are then drained, so that every lane still reaches its EOT word.
  always_comb begin
    first_empty = 3'd4;
    for (int k = 3; k >= 0; k--) begin
      empty_lane[k] = lanes_on[k] & (lane_level[k] == 4'd0);
      if (empty_lane[k]) begin
        first_empty = 3'(k);
      end
    end
  end

  assign any_empty = |empty_lane;
  assign final_round = any_empty & lane_ended[first_empty[1:0]];
  assign emit = load & !finished & (!any_empty | final_round);

  always_comb begin
    if (final_round) begin
      count = first_empty;
    end else begin
      case (lanes_on)
        4'b0001: count = rounds;
        4'b0011: count = {rounds[1:0], 1'b0};
        default: count = {rounds[0], 2'b00};
      endcase
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (finished) begin
        take[k] = (lane_level[k] > 4'd4) ? 3'd4 : lane_level[k][2:0];
      end else if (!emit) begin
        take[k] = 3'd0;
      end else if (final_round) begin
        take[k] = (3'(k) < first_empty) ? 3'd1 : 3'd0;
      end else begin
        take[k] = lanes_on[k] ? rounds : 3'd0;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
      finished <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= emit;
      end
      if (emit && final_round) begin
        finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_count <= count;
      out_end <= final_round;
      case (lanes_on)
        4'b0001: begin
          out_bytes <= lane_bytes[0];
          out_tags <= lane0_tags;
        end
        4'b0011: begin
          out_bytes <= {lane_bytes[1][15:8], lane_bytes[0][15:8], lane_bytes[1][7:0], lane_bytes[0][7:0]};
          out_tags <= {lane0_tags[1], lane0_tags[1], lane0_tags[0], lane0_tags[0]};
        end
        default: begin
          out_bytes <= {lane_bytes[3][7:0], lane_bytes[2][7:0], lane_bytes[1][7:0], lane_bytes[0][7:0]};
          out_tags <= {4{lane0_tags[0]}};
        end
      endcase
    end
  end

endmodule
