// Configuration packet decoder, register file, error counters and tracker settings transfer.
module top_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CONFIGURATION PACKETS
  input  logic         cfg_valid,
  input  logic [31:0]  cfg_data,
  input  logic         cfg_last,
  output logic         cfg_ready,

  // SETTINGS
  output logic [1:0]   cfg_lanes,
  output logic         cfg_protocol,
  output logic [11:0]  cfg_window,
  output logic [7:0]   cfg_wait,
  output logic [255:0] slot_value,
  output logic [255:0] slot_mask,
  output logic [7:0]   slot_enable,

  // TRACKER SETTINGS, ONE HANDSHAKE A LANE
  input  logic [3:0]   lane_ready,
  input  logic [3:0]   set_ack,
  output logic [3:0]   set_req,
  output logic [31:0]  set_data0,
  output logic [31:0]  set_data1,
  output logic [31:0]  set_data2,
  output logic [31:0]  set_data3,

  // STATUS AND EVENTS
  input  logic [3:0]   lane_active,
  input  logic [3:0]   lane_locked,
  input  logic [3:0]   lane_burst_error,
  input  logic         count_overflow,
  input  logic         count_deskew_error,
  input  logic         count_ecc_corrected,
  input  logic         count_ecc_uncorrectable,
  input  logic         count_crc_error,
  input  logic         count_packet,
  input  logic         count_trigger,
  input  logic [43:0]  time_count,

  // STATUS BEATS
  output logic         status_valid,
  output logic [7:0]   status_address,
  output logic [31:0]  status_value,
  output logic [47:0]  status_tag,
  input  logic         status_ready
);

  localparam logic [31:0] ID_VALUE = 32'h504C_0001;
  localparam logic [31:0] TRACKER_RESET = 32'hA036_2500;   // settle 160, lock 3, shifts 6 and 2, UI 5.0
  localparam logic [11:0] WINDOW_RESET = 12'd180;
  localparam logic [7:0]  WAIT_RESET = 8'd32;

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;

  // PARTITION STATUS REGISTERS
  // Partition outputs are taken into registers first, as they arrive from
  // far across the die.
  logic [3:0] ready_seen;
  logic [3:0] ack_seen;
  logic [3:0] active_seen;
  logic [3:0] locked_seen;
  logic [3:0] no_sync_seen;

  always_ff @(posedge clk) begin
    ready_seen <= lane_ready;
    ack_seen <= set_ack;
    active_seen <= lane_active;
    locked_seen <= lane_locked;
    no_sync_seen <= lane_burst_error;
  end

  // INPUT BUFFER
  // Port words go straight into two entries used in turn, so the packet logic
  // starts from flops, at the cost of one cycle of latency. Ready is registered
  // and falls only when both entries hold a word, so the port still takes a
  // word a cycle while the decoder keeps up.
  logic        entry_valid [2];
  logic [31:0] entry_data [2];
  logic        entry_last [2];
  logic        write_select;
  logic        read_select;
  logic        buffer_ready;
  logic        entry_load [2];
  logic        entry_keep [2];
  logic        ready_taking;         // buffer_ready for the next cycle if the port word is taken
  logic        ready_idle;           // and if it is not

  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        ready;                // decoder takes a word
  logic        pop;

  assign word_valid = entry_valid[read_select];
  assign word_data = entry_data[read_select];
  assign word_last = entry_last[read_select];
  assign pop = word_valid & ready;

  // cfg_valid only selects between next states worked out from flops.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_load[e] = buffer_ready & (write_select == 1'(e));
      entry_keep[e] = entry_valid[e] & !(pop & (read_select == 1'(e)));
    end
    ready_idle = !(entry_keep[0] & entry_keep[1]);
    ready_taking = !((entry_keep[0] | entry_load[0]) & (entry_keep[1] | entry_load[1]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
      write_select <= 1'b0;
      read_select <= 1'b0;
      buffer_ready <= 1'b1;
    end else begin
      for (int e = 0; e < 2; e++) begin
        entry_valid[e] <= cfg_valid ? (entry_load[e] | entry_keep[e]) : entry_keep[e];
      end
      write_select <= cfg_valid ? (write_select ^ buffer_ready) : write_select;
      read_select <= read_select ^ pop;
      buffer_ready <= cfg_valid ? ready_taking : ready_idle;
    end
  end

  // A free entry takes the port every cycle, and only cfg_valid makes it count.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        entry_clock;
    logic [31:0] data;
    logic        last;

    plover_icg u_icg_entry (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= cfg_data;
      last <= cfg_last;
    end

    assign entry_data[e] = data;
    assign entry_last[e] = last;
  end

  // Ready falls in the cycle that the synchronized reset is asserted.
  assign cfg_ready = buffer_ready & rst_n;

  // PACKET STATE
  typedef enum logic [2:0] {
    DROP,          // words up to and including the next cfg_last are ignored
    HEADER,
    WRITE,
    READ_TAIL,     // a read packet longer than one word
    READ
  } state_t;

  state_t      state;
  logic        take;
  logic [3:0]  opcode;
  logic [7:0]  address;
  logic [7:0]  remaining;
  logic        write_strobe;
  logic        commit;

  assign take = pop;
  assign opcode = word_data[31:28];
  assign write_strobe = take & (state == WRITE) & (remaining != 8'd0);

  // BEAT CONTROL
  logic beat_free;
  logic beat_load;

  assign beat_free = !status_valid | status_ready;
  assign beat_load = (state == READ) & (remaining != 8'd0) & beat_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DROP;
      ready <= 1'b1;
      commit <= 1'b0;
      address <= '0;
      remaining <= '0;
    end else begin
      commit <= 1'b0;
      case (state)
        DROP: begin
          if (take && word_last) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (take) begin
            address <= word_data[7:0];
            remaining <= word_data[23:16];
            if (opcode == OPCODE_WRITE) begin
              state <= word_last ? HEADER : WRITE;
              commit <= word_last;
            end else if (opcode == OPCODE_READ) begin
              state <= word_last ? READ : READ_TAIL;
              ready <= !word_last;
            end else begin
              state <= word_last ? HEADER : DROP;
            end
          end
        end
        WRITE: begin
          if (write_strobe) begin
            address <= address + 8'd1;
            remaining <= remaining - 8'd1;
          end
          if (take && word_last) begin
            state <= HEADER;
            commit <= 1'b1;
          end
        end
        READ_TAIL: begin
          if (take && word_last) begin
            state <= READ;
            ready <= 1'b0;
          end
        end
        default: begin
          if (beat_load) begin
            address <= address + 8'd1;
            remaining <= remaining - 8'd1;
          end
          if (remaining == 8'd0 && beat_free) begin
            state <= HEADER;
            ready <= 1'b1;
          end
        end
      endcase
    end
  end

  // STATUS TAG
  logic header_take;
  logic tag_clock;

  assign header_take = take & (state == HEADER);

  plover_icg u_icg_tag (
    .clk         (clk),
    .enable      (!rst_n | header_take),
    .test_enable (scan_en),
    .clk_gated   (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (!rst_n) begin
      status_tag <= '0;
    end else begin
      status_tag <= {time_count, 4'd0};
    end
  end

  // WRITABLE REGISTERS
  logic [31:0]  tracker;
  logic         write_control;
  logic         write_tracker;
  logic         clear_counters;
  logic [31:0]  shadow_value [8];
  logic [31:0]  shadow_mask [8];
  logic [7:0]   shadow_enable;

  assign write_control = write_strobe & (address == 8'h01);
  assign write_tracker = write_strobe & (address == 8'h02);
  assign clear_counters = write_control & word_data[8];

  logic write_deskew;
  logic control_clock;
  logic tracker_clock;
  logic deskew_clock;

  assign write_deskew = write_strobe & (address == 8'h03);

  plover_icg u_icg_control (
    .clk         (clk),
    .enable      (!rst_n | write_control),
    .test_enable (scan_en),
    .clk_gated   (control_clock)
  );

  plover_icg u_icg_tracker (
    .clk         (clk),
    .enable      (!rst_n | write_tracker),
    .test_enable (scan_en),
    .clk_gated   (tracker_clock)
  );

  plover_icg u_icg_deskew (
    .clk         (clk),
    .enable      (!rst_n | write_deskew),
    .test_enable (scan_en),
    .clk_gated   (deskew_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      cfg_lanes <= 2'd2;
      cfg_protocol <= 1'b0;
    end else begin
      cfg_lanes <= word_data[1:0];
      cfg_protocol <= word_data[4];
    end
  end

  always_ff @(posedge tracker_clock) begin
    if (!rst_n) begin
      tracker <= TRACKER_RESET;
    end else begin
      tracker <= word_data;
    end
  end

  always_ff @(posedge deskew_clock) begin
    if (!rst_n) begin
      cfg_window <= WINDOW_RESET;
      cfg_wait <= WAIT_RESET;
    end else begin
      cfg_window <= word_data[11:0];
      cfg_wait <= word_data[23:16];
    end
  end

  // SLOT SHADOWS
  logic shadow_enable_clock;

  plover_icg u_icg_shadow_enable (
    .clk         (clk),
    .enable      (!rst_n | (write_strobe & address == 8'h08)),
    .test_enable (scan_en),
    .clk_gated   (shadow_enable_clock)
  );

  always_ff @(posedge shadow_enable_clock) begin
    if (!rst_n) begin
      shadow_enable <= '0;
    end else begin
      shadow_enable <= word_data[7:0];
    end
  end

  // Each shadow register has a gate of its own, opened by a write to its address.
  for (genvar s = 0; s < 8; s++) begin : g_shadow
    logic        value_clock;
    logic        mask_clock;
    logic [31:0] value;
    logic [31:0] mask;

    plover_icg u_icg_value (
      .clk         (clk),
      .enable      (!rst_n | (write_strobe & address == 8'(8'h10 + 2 * s))),
      .test_enable (scan_en),
      .clk_gated   (value_clock)
    );

    plover_icg u_icg_mask (
      .clk         (clk),
      .enable      (!rst_n | (write_strobe & address == 8'(8'h11 + 2 * s))),
      .test_enable (scan_en),
      .clk_gated   (mask_clock)
    );

    always_ff @(posedge value_clock) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= word_data;
      end
    end

    always_ff @(posedge mask_clock) begin
      if (!rst_n) begin
        mask <= '0;
      end else begin
        mask <= word_data;
      end
    end

    assign shadow_value[s] = value;
    assign shadow_mask[s] = mask;
  end

  // TRIGGER SLOTS
  // Writes go to the shadows, and all slots take them together one cycle after
  // the packet ends.
  logic [31:0] active_value [8];
  logic [31:0] active_mask [8];
  logic        slot_clock;

  plover_icg u_icg_slots (
    .clk         (clk),
    .enable      (!rst_n | commit),
    .test_enable (scan_en),
    .clk_gated   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (!rst_n) begin
      slot_enable <= '0;
      for (int s = 0; s < 8; s++) begin
        active_value[s] <= '0;
        active_mask[s] <= '0;
      end
    end else begin
      slot_enable <= shadow_enable;
      for (int s = 0; s < 8; s++) begin
        active_value[s] <= shadow_value[s];
        active_mask[s] <= shadow_mask[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_value[32*s +: 32] = active_value[s];
      slot_mask[32*s +: 32] = active_mask[s];
    end
  end

  // TRACKER SETTINGS TRANSFER
  // A lane's hold register changes only while its acknowledge equals its
  // request. A write while a transfer is open is sent when the acknowledge
  // returns, with the value then in TRACKER, so the last write wins. The
  // partition's acknowledge follows the lane side through a core reset, so
  // request and hold register are reset only while that lane is in reset too.
  logic [3:0]  pending;
  logic [3:0]  ready_before;
  logic [31:0] hold [4];

  logic [3:0]  hold_load;

  always_ff @(posedge clk) begin
    ready_before <= ready_seen;
    if (!rst_n) begin
      pending <= 4'hF;
      for (int k = 0; k < 4; k++) begin
        if (!ready_seen[k]) begin
          set_req[k] <= 1'b0;
        end
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (pending[k] && ack_seen[k] == set_req[k]) begin
          set_req[k] <= !set_req[k];
        end
        if (write_tracker || (ready_seen[k] && !ready_before[k])) begin
          pending[k] <= 1'b1;
        end else if (ack_seen[k] == set_req[k]) begin
          pending[k] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hold_load[k] = rst_n ? (pending[k] & (ack_seen[k] == set_req[k])) : !ready_seen[k];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_hold
    logic        hold_clock;
    logic [31:0] settings;

    plover_icg u_icg_hold (
      .clk         (clk),
      .enable      (hold_load[k]),
      .test_enable (scan_en),
      .clk_gated   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      if (!rst_n) begin
        settings <= TRACKER_RESET;
      end else begin
        settings <= tracker;
      end
    end

    assign hold[k] = settings;
  end

  assign set_data0 = hold[0];
  assign set_data1 = hold[1];
  assign set_data2 = hold[2];
  assign set_data3 = hold[3];

  // ERROR COUNTERS
  // Sixteen bits, saturating. A clear wins over an event in the same cycle.
  localparam int COUNTERS = 11;

  logic [COUNTERS-1:0] event_pulse;
  logic [15:0]         counter [COUNTERS];

  assign event_pulse = {
    no_sync_seen,
    count_trigger,
    count_packet,
    count_crc_error,
    count_ecc_uncorrectable,
    count_ecc_corrected,
    count_deskew_error,
    count_overflow
  };

  // The counters share one gate and one process, so that a value forced into a counter and
  // released stays there until its next event.
  logic [COUNTERS-1:0] counter_step;
  logic                counter_clock;

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      counter_step[c] = event_pulse[c] & (counter[c] != 16'hFFFF);
    end
  end

  plover_icg u_icg_counters (
    .clk         (clk),
    .enable      (!rst_n | clear_counters | (|counter_step)),
    .test_enable (scan_en),
    .clk_gated   (counter_clock)
  );

  always_ff @(posedge counter_clock) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n || clear_counters) begin
        counter[c] <= '0;
      end else if (counter_step[c]) begin
        counter[c] <= counter[c] + 16'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address) inside
      8'h00: read_value = ID_VALUE;
      8'h01: read_value = {27'd0, cfg_protocol, 2'd0, cfg_lanes};
      8'h02: read_value = tracker;
      8'h03: read_value = {8'd0, cfg_wait, 4'd0, cfg_window};
      8'h08: read_value = {24'd0, slot_enable};
      [8'h10:8'h1F]: read_value = address[0] ? active_mask[address[3:1]] : active_value[address[3:1]];
      [8'h20:8'h26]: read_value = {16'd0, counter[{1'b0, address[2:0]}]};
      8'h27: read_value = {20'd0, locked_seen, active_seen, ready_seen};
      [8'h28:8'h2B]: read_value = {16'd0, counter[4'd7 + {2'd0, address[1:0]}]};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else if (beat_free) begin
      status_valid <= beat_load;
    end
  end

  logic beat_clock;

  plover_icg u_icg_beat (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .clk_gated   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    status_address <= address;
    status_value <= read_value;
  end

endmodule
