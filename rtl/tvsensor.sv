// verilator lint_off UNUSEDSIGNAL
module tvsensor (
  input  logic        CLK,
  input  logic        EN,
  input  logic [5:0]  TRIM,
  input  logic [1:0]  SEL,
  output logic [11:0] TEMP,
  output logic [9:0]  VOLT,
  output logic        VALID
);

  assign TEMP = '0;
  assign VOLT = '0;
  assign VALID = 1'b0;

endmodule
// verilator lint_on UNUSEDSIGNAL
