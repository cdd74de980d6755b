module DFFHQNx1_ASAP7_75t_R (
  output reg QN,
  input D,
  input CLK
);

  always @(posedge CLK) begin
    QN <= ~D;
  end

endmodule

// SETN low forces QN low and wins over RESETN, as the cell's clear does
module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input D,
  input RESETN,
  input SETN,
  input CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module INVx1_ASAP7_75t_R (
  output Y,
  input A
);

  assign Y = ~A;

endmodule

module AO22x1_ASAP7_75t_R (
  output Y,
  input A1,
  input A2,
  input B1,
  input B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
