// LP-state decoder: burst start and end from the filtered LP lines, and the HS-settle wait.
module lane_lp_decoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lp_dp,
  input  logic       lp_dn,
  input  logic [7:0] settle_cycles,
  output logic       burst_open,     // from the LP exit to the return to LP-11
  output logic       track,          // burst open and the HS-settle time over
  output logic       exit_ahead,     // REQUEST with LP-00 at the filter's input: an LP exit can follow in 5 cycles
  output logic       track_soon,     // track high within two cycles
  output logic       burst_stop      // one cycle at the return to LP-11
);

  localparam logic [1:0] LP_11 = 2'b11;
  localparam logic [1:0] LP_01 = 2'b01;
  localparam logic [1:0] LP_10 = 2'b10;
  localparam logic [1:0] LP_00 = 2'b00;

  // FILTER
  // A level counts once it has been seen in 4 consecutive cycles.
  logic [3:0][1:0] lp_history;   // {dp, dn}, [0] newest
  logic [1:0]      lp_level;
  logic            lp_steady;

  assign lp_steady = lp_history[0] == lp_history[1]
                  && lp_history[1] == lp_history[2]
                  && lp_history[2] == lp_history[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lp_history <= '0;
      lp_level   <= LP_00;
    end else begin
      lp_history <= {lp_history[2:0], lp_dp, lp_dn};
      if (lp_steady) begin
        lp_level <= lp_history[0];
      end
    end
  end

  // SEQUENCE
  // After reset the decoder waits for LP-11, so a reset in the middle of a burst opens none.
  typedef enum logic [2:0] {
    UNKNOWN,
    STOP,
    REQUEST,
    BURST,
    ESCAPE
  } state_t;

  state_t     state;
  logic [7:0] settle_left;

  assign exit_ahead = state == REQUEST && lp_history[0] == LP_00;
  assign track_soon = state == BURST && lp_level != LP_11 && settle_left <= 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= UNKNOWN;
      settle_left <= 8'd0;
      burst_open  <= 1'b0;
      track       <= 1'b0;
      burst_stop  <= 1'b0;
    end else begin
      burst_stop  <= 1'b0;
      case (state)
        UNKNOWN: begin
          if (lp_level == LP_11) begin
            state <= STOP;
          end
        end
        STOP: begin
          if (lp_level == LP_01) begin
            state <= REQUEST;
          end else if (lp_level == LP_10) begin
            state <= ESCAPE;
          end else if (lp_level == LP_00) begin
            state <= UNKNOWN;
          end
        end
        REQUEST: begin
          if (lp_level == LP_00) begin
            state       <= BURST;
            settle_left <= settle_cycles;
            burst_open  <= 1'b1;
          end else if (lp_level == LP_11) begin
            state <= STOP;
          end else if (lp_level == LP_10) begin
            state <= UNKNOWN;
          end
        end
        BURST: begin
          if (lp_level == LP_11) begin
            state      <= STOP;
            burst_open <= 1'b0;
            track      <= 1'b0;
            burst_stop <= 1'b1;
          end else if (settle_left != 8'd0) begin
            settle_left <= settle_left - 8'd1;
          end else begin
            track <= 1'b1;
          end
        end
        default: begin
          if (lp_level == LP_11) begin
            state <= STOP;
          end
        end
      endcase
    end
  end

endmodule
