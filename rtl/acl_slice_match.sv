module acl_slice_match
  import acl_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  input  logic [KEY_BITS-1:0] value,
  input  logic [KEY_BITS-1:0] mask,
  output logic [FIELDS-1:0]   match
);

  logic [KEY_BITS-1:0] difference;

  assign difference = (key ^ value) & mask;

  // field boundaries
  assign match[0] = ~|difference[127:96];
  assign match[1] = ~|difference[95:64];
  assign match[2] = ~|difference[63:48];
  assign match[3] = ~|difference[47:32];
  assign match[4] = ~|difference[31:0];

endmodule
