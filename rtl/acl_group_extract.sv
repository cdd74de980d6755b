module acl_group_extract
  import acl_pkg::*;
(
  input  logic [KEY_BITS-1:0]                     key,
  input  logic [GROUP_BITS-1:0][SELECT_BITS-1:0] selects,
  output logic [GROUP_BITS-1:0]                   group
);

  for (genvar i = 0; i < GROUP_BITS; i++) begin : g_bit
    assign group[i] = key[selects[i]];
  end

endmodule
