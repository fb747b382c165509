// Header ECC check and single-error correction over DI and WC.
module top_header_ecc (
  input  logic [31:0] in_header,          // DI, WC low, WC high, ECC from bit 0 up
  output logic [31:0] out_header,         // DI and WC corrected, ECC byte as received
  output logic        out_corrected,
  output logic        out_uncorrectable
);

  // PARITY MASKS
  localparam logic [23:0] PARITY_MASK [6] = '{
    24'hF12CB7,
    24'hF2555B,
    24'h749A6D,
    24'hB8E38E,
    24'hDF03F0,
    24'hEFFC00
  };

  // SYNDROME OF EACH DATA BIT
  localparam logic [5:0] COLUMN [24] = '{
    6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
    6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C,
    6'h31, 6'h32, 6'h34, 6'h38, 6'h1F, 6'h2F, 6'h37, 6'h3B
  };

  // SYNDROME
  logic [5:0] syndrome;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      syndrome[p] = ^(in_header[23:0] & PARITY_MASK[p]) ^ in_header[24 + p];
    end
  end

  // CORRECTION
  logic [23:0] flip;
  logic        data_error;
  logic        check_error;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      flip[i] = (syndrome == COLUMN[i]);
    end
  end

  always_comb begin
    check_error = 1'b0;
    for (int p = 0; p < 6; p++) begin
      check_error |= (syndrome == 6'(1 << p));
    end
  end

  assign data_error = |flip;
  assign out_header = {in_header[31:24], in_header[23:0] ^ flip};
  assign out_corrected = data_error | check_error;
  assign out_uncorrectable = (syndrome != 6'd0) & !data_error & !check_error;

endmodule
