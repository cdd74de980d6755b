module acl_tag_line
  import acl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // key at the pins
  input  logic                key_valid,
  input  logic [TAG_BITS-1:0] key_tag,

  // slot claimed by the write sequencer
  input  logic                claim_row,
  input  logic                claim_action,
  input  logic                claim_write,
  input  logic                claim_half,
  input  logic                claim_last,

  // taps
  output logic                row_t1,
  output logic                half_t1,
  output logic                action_r1,
  output logic                write_r1,
  output logic                read_a1,
  output logic                last_a1,
  output logic                valid_a2,
  output logic [TAG_BITS-1:0] tag_a2
);

  // stage numbers, T1 = 0
  localparam int R1 = 7;
  localparam int A1 = 9;
  localparam int A2 = 10;

  // tag line T1 to A2
  logic [A2:0]               valid;
  logic [A2:0][TAG_BITS-1:0] tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[A2-1:0], key_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag <= {tag[A2-1:0], key_tag};
  end

  assign valid_a2 = valid[A2];
  assign tag_a2 = tag[A2];

  // operation line T1 to A1
  logic [A1:0] action;
  logic [A1:0] write;
  logic [A1:0] last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_t1 <= 1'b0;
      action <= '0;
      last <= '0;
    end else begin
      row_t1 <= claim_row;
      action <= {action[A1-1:0], claim_action};
      last <= {last[A1-1:0], claim_last};
    end
  end

  always_ff @(posedge clk) begin
    half_t1 <= claim_half;
    write <= {write[A1-1:0], claim_write};
  end

  assign action_r1 = action[R1];
  assign write_r1 = write[R1];
  assign read_a1 = action[A1] & ~write[A1];
  assign last_a1 = last[A1];

endmodule
