// Payload CRC-16 (x^16+x^12+x^5+1, LSB first) over one to four bytes a cycle, in two stages.
module top_crc16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,          // both stages move only when the packet pipeline moves
  input  logic        start,            // a new packet: the register restarts at 0xFFFF
  input  logic        data_valid,
  input  logic [31:0] data,             // byte 0 in bits 7:0
  input  logic [2:0]  count,            // 1 to 4 bytes
  output logic [15:0] crc               // over every byte that has left the second stage
);

  // Bits enter one at a time at the register's bit 0 end.
  function automatic logic [15:0] crc_bits(input logic [15:0] state, input logic [31:0] bits, input int length);
    logic [15:0] value;
    logic        feedback;
    value = state;
    for (int i = 0; i < 32; i++) begin
      if (i < length) begin
        feedback = value[0] ^ bits[i];
        value = value >> 1;
        if (feedback) begin
          value = value ^ 16'h8408;
        end
      end
    end
    return value;
  endfunction

  // DATA TERM
  // The register update is linear, so each byte's share (the byte followed by the zero bytes that
  // come after it in this chunk) is computed a stage ahead, and the loop through the register keeps
  // only the state's share and the sum of four shares.
  logic [15:0] share [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      case (count)
        3'd1:    share[i] = (i < 1) ? crc_bits(16'd0, {24'd0, data[8 * i +: 8]}, 8 - 8 * i) : 16'd0;
        3'd2:    share[i] = (i < 2) ? crc_bits(16'd0, {24'd0, data[8 * i +: 8]}, 16 - 8 * i) : 16'd0;
        3'd3:    share[i] = (i < 3) ? crc_bits(16'd0, {24'd0, data[8 * i +: 8]}, 24 - 8 * i) : 16'd0;
        default: share[i] = crc_bits(16'd0, {24'd0, data[8 * i +: 8]}, 32 - 8 * i);
      endcase
    end
  end

  logic        stage_valid;
  logic        stage_start;
  logic [2:0]  stage_count;
  logic [15:0] stage_share [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_start <= 1'b0;
    end else if (advance) begin
      stage_valid <= data_valid;
      stage_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_count <= count;
      for (int i = 0; i < 4; i++) begin
        stage_share[i] <= share[i];
      end
    end
  end

  // STATE
  logic [15:0] shifted;

  always_comb begin
    case (stage_count)
      3'd1:    shifted = crc_bits(crc, 32'd0, 8);
      3'd2:    shifted = crc_bits(crc, 32'd0, 16);
      3'd3:    shifted = crc_bits(crc, 32'd0, 24);
      default: shifted = crc_bits(crc, 32'd0, 32);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
    end else if (advance && stage_start) begin
      crc <= 16'hFFFF;
    end else if (advance && stage_valid) begin
      crc <= shifted ^ stage_share[0] ^ stage_share[1] ^ stage_share[2] ^ stage_share[3];
    end
  end

endmodule
