// Packet parser of the stream path: headers, payload lengths, ECC, CRC-16 and packet tags.
module top_parser (
  input  logic             clk,
  input  logic             rst_n,

  // BURST CONTROL
  input  logic             burst_start,
  input  logic [47:0]      burst_time,
  input  logic             cfg_protocol,     // 0 CSI-2, 1 DSI; taken at the burst start
  input  logic [3:0]       lanes_on,
  input  logic             flush,
  output logic             idle,
  output logic             drop_request,

  // BYTE GROUPS
  input  logic             in_valid,
  input  logic [31:0]      in_bytes,
  input  logic [2:0]       in_count,
  input  logic [3:0][23:0] in_tags,
  input  logic             in_end,
  output logic             in_ready,

  // MARK QUEUE
  output logic             mark_pop,
  output logic             mark_advance,
  input  logic             mark_value,      // result for the header in the output stage

  // CHUNKS
  output logic             chunk_valid,
  output logic [31:0]      chunk_bytes,
  output logic [2:0]       chunk_count,      // 0 only on a chunk that closes a cut packet
  output logic             chunk_sop,
  output logic             chunk_eop,
  output logic             chunk_error,
  output logic             chunk_mark,
  output logic [47:0]      chunk_tag,
  input  logic             chunk_ready,

  // COUNTERS
  output logic             count_ecc_corrected,
  output logic             count_ecc_uncorrectable,
  output logic             count_crc_error
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] HEADER = 3'd1;
  localparam logic [2:0] PAYLOAD = 3'd2;
  localparam logic [2:0] CHECKSUM = 3'd3;
  localparam logic [2:0] DROP = 3'd4;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD = 2'd1;
  localparam logic [1:0] KIND_CHECKSUM = 2'd2;

  logic [2:0]  state;
  logic        protocol;
  logic [47:0] reference;
  logic [15:0] remaining;
  logic        advance;

  // BYTE WINDOW
  // Twelve bytes, so that a held header and the four bytes that decide it fit while a whole
  // group of four can still land.
  logic [7:0]  window [12];
  logic [23:0] window_tag [12];
  logic [3:0]  level;
  logic        end_seen;
  logic        accept;
  logic [2:0]  consume;

  assign in_ready = (level <= 4'd8) & !end_seen;
  assign accept = in_valid & in_ready;

  // Bytes land behind the current level, then the window moves by what this cycle consumed.
  logic [7:0]  joined [16];
  logic [23:0] joined_tag [16];
  logic [3:0]  slot [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slot[i] = 4'(i) - level;
      if (i < 12 && 4'(i) < level) begin
        joined[i] = window[i];
        joined_tag[i] = window_tag[i];
      end else begin
        joined[i] = in_bytes[8 * slot[i][1:0] +: 8];
        joined_tag[i] = in_tags[slot[i][1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 12; i++) begin
      window[i] <= joined[4'(i) + {1'b0, consume}];
      window_tag[i] <= joined_tag[4'(i) + {1'b0, consume}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || burst_start) begin
      level <= 4'd0;
      end_seen <= 1'b0;
    end else begin
      level <= level + (accept ? {1'b0, in_count} : 4'd0) - {1'b0, consume};
      if (accept && in_end) begin
        end_seen <= 1'b1;
      end
    end
  end

  // HEADER
  logic [31:0] header;
  logic [31:0] corrected;
  logic        ecc_corrected;
  logic        ecc_uncorrectable;
  logic [5:0]  data_type;
  logic        short_packet;

  assign header = {window[3], window[2], window[1], window[0]};

  top_header_ecc u_ecc (
    .in_header         (header),
    .out_header        (corrected),
    .out_corrected     (ecc_corrected),
    .out_uncorrectable (ecc_uncorrectable)
  );

  assign data_type = corrected[5:0];
  assign short_packet = protocol ? (data_type[3:0] >= 4'h1 && data_type[3:0] <= 4'h8) : (data_type <= 6'h0F);

  // The lanes send their trailers, each the inverse of its own last bit. A header whose share on
  // every lane is one repeated bit waits for the next four bytes: it is released when one of them
  // differs from the byte four places before it (on the same lane), and the rest of the burst is
  // trailer when all four repeat. A burst that ends first drops the held header.
  logic [3:0] constant_byte;
  logic       repeated;
  logic       transition;
  logic       trailer;
  logic       held_end;
  logic       header_ready;
  logic       take_header;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      constant_byte[i] = (window[i] == 8'h00) | (window[i] == 8'hFF);
    end
  end

  always_comb begin
    case (lanes_on)
      4'b0001: repeated = (header == 32'd0) | (header == 32'hFFFF_FFFF);
      4'b0011: repeated = &constant_byte & (window[0] == window[2]) & (window[1] == window[3]);
      default: repeated = &constant_byte;
    endcase
  end

  always_comb begin
    transition = 1'b0;
    for (int i = 4; i < 8; i++) begin
      if (4'(i) < level && window[i] != window[i - 4]) begin
        transition = 1'b1;
      end
    end
  end

  assign trailer = repeated & !transition & (level >= 4'd8);
  assign held_end = repeated & !transition & end_seen;
  assign header_ready = (level >= 4'd4) & (!repeated | transition);
  assign take_header = (state == HEADER) & advance & header_ready;

  // PACKET TAG
  logic [23:0] header_tag;
  logic [23:0] header_upper;

  assign header_tag = window_tag[0];
  assign header_upper = reference[47:24] + {23'd0, header_tag < reference[23:0]};

  // CONSUMPTION
  logic [15:0] payload_take;
  logic        payload_cut;
  logic        checksum_cut;
  logic        burst_over;

  always_comb begin
    payload_take = (remaining < 16'd4) ? remaining : 16'd4;
    if ({12'd0, level} < payload_take) begin
      payload_take = {12'd0, level};
    end
  end

  assign payload_cut = end_seen & ({12'd0, level} < remaining) & (level < 4'd4);
  assign checksum_cut = end_seen & (level < 4'd2);
  assign burst_over = end_seen & (level < 4'd4);

  always_comb begin
    consume = 3'd0;
    if (advance) begin
      case (state)
        HEADER: begin
          if (take_header) begin
            consume = 3'd4;
          end
        end
        PAYLOAD: begin
          consume = payload_take[2:0];
        end
        CHECKSUM: begin
          if (level >= 4'd2) begin
            consume = 3'd2;
          end else if (checksum_cut) begin
            consume = level[2:0];
          end
        end
        default: begin
          consume = 3'd0;
        end
      endcase
    end
  end

  // PARSER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (flush) begin
      state <= IDLE;
    end else if (burst_start) begin
      state <= HEADER;
    end else begin
      case (state)
        HEADER: begin
          if (take_header) begin
            if (ecc_uncorrectable) begin
              state <= DROP;
            end else if (short_packet) begin
              state <= HEADER;
            end else if (corrected[23:8] == 16'd0) begin
              state <= CHECKSUM;
            end else begin
              state <= PAYLOAD;
            end
          end else if (trailer) begin
            state <= DROP;
          end else if (burst_over || held_end) begin
            state <= IDLE;
          end
        end
        PAYLOAD: begin
          if (advance && payload_cut) begin
            state <= IDLE;
          end else if (advance && payload_take == remaining) begin
            state <= CHECKSUM;
          end
        end
        CHECKSUM: begin
          if (advance && level >= 4'd2) begin
            state <= HEADER;
          end else if (advance && checksum_cut) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      protocol <= cfg_protocol;
    end
    if (burst_start) begin
      reference <= burst_time;
    end else if (take_header) begin
      reference <= {header_upper, header_tag};
    end
    if (take_header) begin
      remaining <= corrected[23:8];
    end else if (state == PAYLOAD && advance) begin
      remaining <= remaining - payload_take;
    end
  end

  assign idle = state == IDLE;
  assign drop_request = state == DROP;

  // FIRST STAGE: CHUNK
  logic        next_valid;
  logic [1:0]  next_kind;
  logic        next_sop;
  logic        next_eop;
  logic        next_error;
  logic [31:0] next_bytes;

  always_comb begin
    next_valid = 1'b0;
    next_kind = KIND_PAYLOAD;
    next_sop = 1'b0;
    next_eop = 1'b0;
    next_error = 1'b0;
    next_bytes = header;
    case (state)
      HEADER: begin
        next_valid = take_header;
        next_kind = KIND_HEADER;
        next_sop = 1'b1;
        next_eop = ecc_uncorrectable | short_packet;
        next_error = ecc_uncorrectable;
        next_bytes = corrected;
      end
      PAYLOAD: begin
        next_valid = (consume != 3'd0) | payload_cut;
        next_eop = payload_cut;
        next_error = payload_cut;
      end
      CHECKSUM: begin
        next_valid = (level >= 4'd2) | checksum_cut;
        next_kind = KIND_CHECKSUM;
        next_eop = 1'b1;
        next_error = checksum_cut;
      end
      default: begin
        next_valid = 1'b0;
      end
    endcase
  end

  assign mark_pop = take_header;
  assign mark_advance = advance;
  assign chunk_mark = mark_value;

  logic        first_valid;
  logic [1:0]  first_kind;
  logic [31:0] first_bytes;
  logic [2:0]  first_count;
  logic        first_sop;
  logic        first_eop;
  logic        first_error;
  logic [47:0] first_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else if (advance) begin
      first_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      first_kind <= next_kind;
      first_bytes <= next_bytes;
      first_count <= consume;
      first_sop <= next_sop;
      first_eop <= next_eop;
      first_error <= next_error;
      first_tag <= {header_upper, header_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_ecc_corrected <= 1'b0;
      count_ecc_uncorrectable <= 1'b0;
    end else begin
      count_ecc_corrected <= take_header & ecc_corrected & !ecc_uncorrectable;
      count_ecc_uncorrectable <= take_header & ecc_uncorrectable;
    end
  end

  // PAYLOAD CRC
  logic [15:0] crc;

  top_crc16 u_crc (
    .clk        (clk),
    .rst_n      (rst_n),
    .advance    (advance),
    .start      (first_valid & (first_kind == KIND_HEADER)),
    .data_valid (first_valid & (first_kind == KIND_PAYLOAD) & (first_count != 3'd0)),
    .data       (first_bytes),
    .count      (first_count),
    .crc        (crc)
  );

  // SECOND STAGE: CHECKSUM COMPARE AND MARK
  logic       second_kind_checksum;
  logic       chunk_error_stage;
  logic       crc_mismatch;

  assign advance = !chunk_valid | chunk_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else if (advance) begin
      chunk_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      chunk_bytes <= first_bytes;
      chunk_count <= first_count;
      chunk_sop <= first_sop;
      chunk_eop <= first_eop;
      chunk_tag <= first_tag;
      second_kind_checksum <= (first_kind == KIND_CHECKSUM) & !first_error;
      chunk_error_stage <= first_error;
    end
  end

  assign crc_mismatch = chunk_valid & second_kind_checksum & (crc != chunk_bytes[15:0]);
  assign chunk_error = chunk_error_stage | crc_mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_crc_error <= 1'b0;
    end else begin
      count_crc_error <= crc_mismatch & chunk_ready;
    end
  end

endmodule
