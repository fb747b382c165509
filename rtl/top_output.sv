// Output stream: packs packet chunks into beats of up to eight bytes and puts status beats between packets.
module top_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PACKET CHUNKS
  input  logic        chunk_valid,
  input  logic [31:0] chunk_bytes,
  input  logic [2:0]  chunk_count,
  input  logic        chunk_sop,
  input  logic        chunk_eop,
  input  logic        chunk_error,
  input  logic        chunk_mark,
  input  logic [47:0] chunk_tag,
  output logic        chunk_ready,

  // STATUS BEATS
  input  logic        status_valid,
  input  logic [7:0]  status_address,
  input  logic [31:0] status_value,
  input  logic [47:0] status_tag,
  output logic        status_ready,

  // STREAM PORT
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_sop,
  output logic        out_eop,
  output logic [3:0]  out_bytes,
  output logic        out_error,
  output logic        out_trigger,
  output logic        out_status,
  output logic [47:0] out_tag,
  input  logic        out_ready,

  output logic        count_packet
);

  // BEAT UNDER CONSTRUCTION
  logic [63:0] collect_data;
  logic [3:0]  collect_count;
  logic        collect_sop;
  logic        collect_done;
  logic        collect_error;
  logic        packet_mark;
  logic [47:0] packet_tag;

  logic        collect_valid;
  logic        fits;
  logic        push_ok;
  logic        packet_open;
  logic        status_push;
  logic        move;
  logic        take;
  logic        append;
  logic [63:0] placed;

  assign collect_valid = collect_count != 4'd0;
  assign fits = ({1'b0, collect_count} + {2'd0, chunk_count}) <= 5'd8;

  assign status_push = status_valid & push_ok & !packet_open & rst_n;
  assign status_ready = status_push;

  // A full beat leaves only when the next chunk of its packet is there, so a packet that is
  // cut short can still close on the last beat it has.
  assign move = collect_valid & push_ok & !status_push & (collect_done | (chunk_valid & !fits));
  assign chunk_ready = !collect_valid | (fits & !collect_done) | (push_ok & !status_push);
  assign take = chunk_valid & chunk_ready;
  assign append = take & !move;

  // Bytes above the count stay zero in every beat.
  logic [31:0] chunk_masked;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      chunk_masked[8 * i +: 8] = (3'(i) < chunk_count) ? chunk_bytes[8 * i +: 8] : 8'd0;
    end
  end

  assign placed = collect_data | ({32'd0, chunk_masked} << {collect_count, 3'd0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_count <= 4'd0;
      collect_done <= 1'b0;
    end else if (move) begin
      collect_count <= take ? {1'b0, chunk_count} : 4'd0;
      collect_done <= take & chunk_eop;
    end else if (append) begin
      collect_count <= collect_count + {1'b0, chunk_count};
      collect_done <= chunk_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (move && !take)) begin
      collect_data <= 64'd0;
    end else if (move) begin
      collect_data <= {32'd0, chunk_masked};
    end else if (append) begin
      collect_data <= placed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_sop <= 1'b0;
    end else if (move || (append && !collect_valid)) begin
      collect_sop <= chunk_sop;
    end
  end

  always_ff @(posedge clk) begin
    if (move || append) begin
      collect_error <= chunk_error;
    end
    if (take && chunk_sop) begin
      packet_mark <= chunk_mark;
      packet_tag <= chunk_tag;
    end
  end

  // BEAT SELECTION
  logic        push;
  logic [63:0] push_data;
  logic        push_sop;
  logic        push_eop;
  logic [3:0]  push_bytes;
  logic        push_error;
  logic        push_trigger;
  logic        push_status;
  logic [47:0] push_tag;

  assign push = status_push | move;

  always_comb begin
    if (status_push) begin
      push_data = {24'd0, status_address, status_value};
      push_sop = 1'b1;
      push_eop = 1'b1;
      push_bytes = 4'd8;
      push_error = 1'b0;
      push_trigger = 1'b0;
      push_status = 1'b1;
      push_tag = status_tag;
    end else begin
      push_data = collect_data;
      push_sop = collect_sop;
      push_eop = collect_done;
      push_bytes = collect_count;
      push_error = collect_done & collect_error;
      push_trigger = packet_mark;
      push_status = 1'b0;
      push_tag = packet_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (move) begin
      packet_open <= !collect_done;
    end
  end

  // OUTPUT BEATS
  // Two beat registers are used in turn and the port is multiplexed between
  // them, so out_ready reaches only the count and select flops rather than the
  // load enable of every beat register. Order and capacity are those of an
  // output register with one skid entry.
  logic [63:0] beat_data [2];
  logic        beat_sop [2];
  logic        beat_eop [2];
  logic [3:0]  beat_bytes [2];
  logic        beat_error [2];
  logic        beat_trigger [2];
  logic        beat_status [2];
  logic [47:0] beat_tag [2];
  logic        write_select;
  logic [7:0]  read_select;          // equal copies, each steering at most 16 output bits
  logic        head_valid;           // at least one beat held
  logic        full;                 // both beats held
  logic        pop;

  assign push_ok = !full;
  assign pop = head_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      read_select <= '0;
      head_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      write_select <= write_select ^ push;
      read_select <= read_select ^ {8{pop}};
      head_valid <= out_ready ? (full | push) : (head_valid | push);
      full <= !out_ready & (full | (head_valid & push));
    end
  end

  // The beat flags have reset values, so that no control output is unknown after a reset.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        beat_sop[b] <= 1'b0;
        beat_eop[b] <= 1'b0;
        beat_bytes[b] <= 4'd0;
        beat_error[b] <= 1'b0;
        beat_trigger[b] <= 1'b0;
        beat_status[b] <= 1'b0;
      end else if (push && write_select == 1'(b)) begin
        beat_sop[b] <= push_sop;
        beat_eop[b] <= push_eop;
        beat_bytes[b] <= push_bytes;
        beat_error[b] <= push_error;
        beat_trigger[b] <= push_trigger;
        beat_status[b] <= push_status;
      end
    end
  end

  // Data and tag of each beat have a gate, opened by a push into that beat. The flags keep
  // their reset and stay on the free clock.
  for (genvar b = 0; b < 2; b++) begin : g_beat
    logic        beat_clock;
    logic [63:0] data;
    logic [47:0] tag;

    plover_icg u_icg_beat (
      .clk         (clk),
      .enable      (push & (write_select == 1'(b))),
      .test_enable (scan_en),
      .clk_gated   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      data <= push_data;
      tag <= push_tag;
    end

    assign beat_data[b] = data;
    assign beat_tag[b] = tag;
  end

  // PORT MULTIPLEXER
  // The select is kept in copies so that no output path needs a buffer tree
  // after its register.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      out_data[16 * g +: 16] = beat_data[read_select[g]][16 * g +: 16];
    end
    for (int g = 0; g < 3; g++) begin
      out_tag[16 * g +: 16] = beat_tag[read_select[4 + g]][16 * g +: 16];
    end
  end

  assign out_sop = beat_sop[read_select[7]];
  assign out_eop = beat_eop[read_select[7]];
  assign out_bytes = beat_bytes[read_select[7]];
  assign out_error = beat_error[read_select[7]];
  assign out_trigger = beat_trigger[read_select[7]];
  assign out_status = beat_status[read_select[7]];

  // A handshake output falls in the cycle that the synchronized reset is asserted.
  assign out_valid = head_valid & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_packet <= 1'b0;
    end else begin
      count_packet <= out_valid & out_ready & out_eop & !out_status;
    end
  end

endmodule
