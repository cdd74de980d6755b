module acl_secded_decode
  import acl_pkg::*;
(
  input  logic [ACTION_WORD_BITS-1:0] word,
  output logic [ACTION_BITS-1:0]      data,
  output logic                        corrected,
  output logic                        uncorrectable
);

  localparam logic [ACTION_BITS-1:0][CHECK_BITS-1:0] COLUMNS = {
    7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4C, 7'h4A,
    7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
    7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C, 7'h1A,
    7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B, 7'h07
  };

  logic [CHECK_BITS-1:0]  check;
  logic [CHECK_BITS-1:0]  syndrome;
  logic [ACTION_BITS-1:0] flip;
  logic                   check_error;

  acl_secded_encode u_encode (
    .data  (word[ACTION_BITS-1:0]),
    .check (check)
  );

  assign syndrome = check ^ word[ACTION_WORD_BITS-1:ACTION_BITS];

  // syndrome classes
  always_comb begin
    for (int d = 0; d < ACTION_BITS; d++) begin
      flip[d] = syndrome == COLUMNS[d];
    end
    check_error = 1'b0;
    for (int j = 0; j < CHECK_BITS; j++) begin
      check_error = check_error | (syndrome == CHECK_BITS'(1 << j));
    end
  end

  assign data = word[ACTION_BITS-1:0] ^ flip;
  assign corrected = check_error | (|flip);
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
