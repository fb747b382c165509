// Output stream: packs packet chunks into beats of up to eight bytes and puts status beats between packets.
module top_output (
  input  logic        clk,
  input  logic        rst_n,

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

  // The start flag reaches out_sop while the output is idle, so it has a reset value.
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

  // OUTPUT REGISTER AND SKID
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

  logic        out_full;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_sop;
  logic        skid_eop;
  logic [3:0]  skid_bytes;
  logic        skid_error;
  logic        skid_trigger;
  logic        skid_status;
  logic [47:0] skid_tag;
  logic        out_free;

  assign push_ok = !skid_valid;
  assign out_free = !out_full | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_full <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // The beat flags have reset values, so that no control output is unknown after a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_bytes <= 4'd0;
      out_error <= 1'b0;
      out_trigger <= 1'b0;
      out_status <= 1'b0;
    end else if (out_free) begin
      out_sop <= skid_valid ? skid_sop : push_sop;
      out_eop <= skid_valid ? skid_eop : push_eop;
      out_bytes <= skid_valid ? skid_bytes : push_bytes;
      out_error <= skid_valid ? skid_error : push_error;
      out_trigger <= skid_valid ? skid_trigger : push_trigger;
      out_status <= skid_valid ? skid_status : push_status;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : push_data;
      out_tag <= skid_valid ? skid_tag : push_tag;
    end else if (push) begin
      skid_data <= push_data;
      skid_sop <= push_sop;
      skid_eop <= push_eop;
      skid_bytes <= push_bytes;
      skid_error <= push_error;
      skid_trigger <= push_trigger;
      skid_status <= push_status;
      skid_tag <= push_tag;
    end
  end

  // A handshake output falls in the cycle that the synchronized reset is asserted.
  assign out_valid = out_full & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_packet <= 1'b0;
    end else begin
      count_packet <= out_valid & out_ready & out_eop & !out_status;
    end
  end

endmodule
