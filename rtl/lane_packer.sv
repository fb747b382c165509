// Packer of the winner's bits into 64-bit lane words with a sample-time tag.
module lane_packer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      stream_bits,
  input  logic [2:0]      stream_count,
  input  logic [3:0][4:0] stream_index,
  input  logic            stream_start,
  input  logic            stream_stop,
  input  logic            stream_abort,      // drop the open word, send nothing
  input  logic [19:0]     stream_time,
  output logic            word_valid,
  output logic [63:0]     word
);

  localparam logic [3:0] LAST_AGE = 4'd9;   // a word closes with the bits of its 11th lane cycle

  // OPEN WORD
  logic [31:0] open_bits;
  logic [4:0]  open_count;      // a word closes as soon as it is full
  logic [3:0]  open_age;
  logic [23:0] open_tag;
  logic        start_pending;   // the next word sent is the first after the sync
  logic        end_pending;     // the open word is the last of the burst
  logic        last_bit;

  // TAGS
  // A bit taken from sample -1 belongs to the previous sample word.
  logic [19:0]      time_before;
  logic [3:0][23:0] bit_tag;

  assign time_before = stream_time - 20'd1;

  for (genvar j = 0; j < 4; j++) begin : g_tag
    assign bit_tag[j] = stream_index[j][4] ? {time_before, 4'hf} : {stream_time, stream_index[j][3:0]};
  end

  // APPEND
  logic [3:0]  masked_bits;
  logic [6:0]  total;
  logic [31:0] appended;
  logic [2:0]  spill_first;   // first bit of this cycle that goes into the next word
  logic [3:0]  spill_bits;
  logic [2:0]  spill_count;
  logic        full;
  logic        aged;

  assign masked_bits = stream_bits & ((4'd1 << stream_count) - 4'd1);
  assign total       = 7'(open_count) + 7'(stream_count);
  assign appended    = open_bits | (32'(masked_bits) << open_count);
  assign full        = total >= 7'd32;
  assign aged        = open_count != 5'd0 && open_age == LAST_AGE;
  assign spill_first = 3'(6'd32 - 6'(open_count));
  assign spill_bits  = masked_bits >> spill_first;
  assign spill_count = 3'(total - 7'd32);

  logic [23:0] first_tag;

  always_comb begin
    if (full) begin
      first_tag = bit_tag[spill_first[1:0]];
    end else if (open_count == 5'd0) begin
      first_tag = bit_tag[0];
    end else begin
      first_tag = open_tag;
    end
  end

  // GATES
  // Outside a burst nothing reaches the packer and the open word keeps its value, so its bank
  // is clocked only while bits come in, a word is open or a burst starts or ends. The output
  // word loads only when a word closes.
  logic busy;
  logic closing;
  logic open_clock;
  logic word_clock;

  assign busy    = !rst_n || stream_abort || end_pending || stream_start || stream_stop
                || open_count != 5'd0 || stream_count != 3'd0;
  assign closing = rst_n && !stream_abort && (end_pending || full || stream_stop || (aged && total != 7'd0));

  plover_icg u_open_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .clk_gated   (open_clock)
  );

  plover_icg u_word_gate (
    .clk         (clk),
    .enable      (closing),
    .test_enable (scan_en),
    .clk_gated   (word_clock)
  );

  // CLOSE
  always_ff @(posedge clk) begin
    word_valid <= closing;
  end

  always_ff @(posedge word_clock) begin
    if (end_pending) begin
      word <= {open_bits, 6'(open_count), start_pending, 1'b1, open_tag};
    end else if (full) begin
      word <= {appended, 6'd32, start_pending, stream_stop && spill_count == 3'd0, open_tag};
    end else if (total == 7'd0) begin
      // Nothing left to close: the last bit is sent alone so that the burst still ends in an EOT word.
      word <= {31'd0, last_bit, 6'd1, start_pending, 1'b1, bit_tag[0]};
    end else begin
      word <= {appended, 6'(total), start_pending, stream_stop, first_tag};
    end
  end

  // OPEN WORD UPDATE
  always_ff @(posedge open_clock) begin
    if (!rst_n || stream_abort || end_pending) begin
      open_bits     <= 32'd0;
      open_count    <= 5'd0;
      open_age      <= 4'd0;
      start_pending <= 1'b0;
      end_pending   <= 1'b0;
    end else if (full) begin
      open_bits     <= 32'(spill_bits);
      open_count    <= 5'(spill_count);
      open_age      <= 4'd0;
      open_tag      <= first_tag;
      start_pending <= 1'b0;
      end_pending   <= stream_stop && spill_count != 3'd0;
    end else if (stream_stop && total == 7'd0) begin
      open_bits     <= 32'd0;
      open_count    <= 5'd0;
      open_age      <= 4'd0;
      start_pending <= 1'b0;
    end else if (stream_stop || (aged && total != 7'd0)) begin
      open_bits     <= 32'd0;
      open_count    <= 5'd0;
      open_age      <= 4'd0;
      start_pending <= stream_start && !stream_stop;
    end else begin
      if (total != 7'd0) begin
        open_bits  <= appended;
        open_count <= 5'(total);
        open_tag   <= first_tag;
        open_age   <= open_count == 5'd0 ? 4'd0 : open_age + 4'd1;
      end
      if (stream_start) begin
        start_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge open_clock) begin
    if (stream_count != 3'd0) begin
      last_bit <= stream_bits[2'(stream_count - 3'd1)];
    end
  end

endmodule
