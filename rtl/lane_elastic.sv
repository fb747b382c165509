// Elastic buffer of lane words into the core clock: 8 words, Gray pointers, core-side output register.
module lane_elastic (
  // LANE SIDE
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        lane_running,
  input  logic        lane_reset_aged,
  input  logic        write_valid,
  input  logic [63:0] write_word,
  output logic        core_running_seen,
  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_running,
  input  logic        core_reset_aged,
  output logic        lane_running_seen,
  output logic        word_valid,
  output logic [63:0] word_data,
  // TEST
  input  logic        scan_en
);

  logic [7:0][63:0] storage;    // one register a word, not a memory
  logic [3:0]  write_gray;
  logic [3:0]  read_gray;

  // HANDOVER FLAGS
  logic core_ready;
  logic core_ready_seen;

  plover_sync #(.STAGES(3)) u_sync_lane_running (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (lane_running),
    .q     (lane_running_seen)
  );

  plover_sync #(.STAGES(3)) u_sync_core_running (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (core_running),
    .q     (core_running_seen)
  );

  plover_sync #(.STAGES(3)) u_sync_core_ready (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  // WRITE SIDE
  // Pointers return to zero only in a domain's own reset while the other side is seen in
  // reset; the other side then ignores them until this side runs again 4 cycles later.
  logic [3:0] write_binary;
  logic [3:0] write_next;
  logic [3:0] read_gray_seen;
  logic       full;
  logic       write;

  plover_sync #(.STAGES(3)) u_sync_read_gray [3:0] (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign full       = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write      = write_valid && lane_running && core_ready_seen && !full;
  assign write_next = write_binary + 4'd1;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      if (lane_reset_aged && !core_running_seen) begin
        write_binary <= 4'd0;
        write_gray   <= 4'd0;
      end
    end else if (write) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  // Each word is clocked only when it is written.
  for (genvar i = 0; i < 8; i++) begin : g_word
    logic word_clock;

    plover_icg u_word_gate (
      .clk         (lane_clk),
      .enable      (write && write_binary[2:0] == 3'(i)),
      .test_enable (scan_en),
      .clk_gated   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      storage[i] <= write_word;
    end
  end

  // READ SIDE
  // Words are dropped one step a cycle while either side is away, so the read pointer
  // never jumps in a running domain.
  logic [3:0] read_binary;
  logic [3:0] read_next;
  logic [3:0] write_gray_seen;
  logic       empty;
  logic       flushing;
  logic       read;

  plover_sync #(.STAGES(3)) u_sync_write_gray [3:0] (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign empty     = read_gray == write_gray_seen;
  assign read      = !empty && !flushing && core_running && lane_running_seen;
  assign read_next = read_binary + 4'd1;

  always_ff @(posedge core_clk) begin
    if (!core_running || !lane_running_seen) begin
      flushing <= 1'b1;
    end else if (empty) begin
      flushing <= 1'b0;
    end
    core_ready <= core_running && !flushing;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n && core_reset_aged && !lane_running_seen) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (!empty) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

  logic output_clock;

  plover_icg u_output_gate (
    .clk         (core_clk),
    .enable      (read),
    .test_enable (scan_en),
    .clk_gated   (output_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read;
    end
  end

  always_ff @(posedge output_clock) begin
    word_data <= storage[read_binary[2:0]];
  end

endmodule
