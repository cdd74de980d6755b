module acl_write_sequencer
  import acl_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // free slot when low
  input  logic                        key_valid,

  // accepted COMMIT and its sources
  input  logic                        commit,
  input  logic [31:0]                 commit_data,
  input  logic [ACTION_BITS-1:0]      staging_word,
  input  logic [5:0]                  inject_position_a,
  input  logic                        inject_enable_a,
  input  logic [5:0]                  inject_position_b,
  input  logic                        inject_enable_b,

  // last slot has passed A1
  input  logic                        complete,
  output logic                        pending,

  // slot claimed at this edge
  output logic                        claim_row,
  output logic                        claim_action,
  output logic                        claim_write,
  output logic                        claim_half,
  output logic                        claim_last,

  // operation held while pending
  output logic [1:0]                  slice,
  output logic [MACRO_BITS-1:0]       macro,
  output logic [GROUP_BITS-1:0]       row,
  output logic [SLICE_INDEX_BITS-1:0] index,
  output logic [ACTION_WORD_BITS-1:0] action_word
);

  logic [1:0] operation;
  logic [1:0] slots;
  logic       claim;

  // commit fields
  logic [1:0] commit_operation;

  assign commit_operation = commit_data[1:0];

  // action word with check bits and injected errors
  logic [CHECK_BITS-1:0]       check;
  logic [ACTION_WORD_BITS-1:0] inject_mask;

  acl_secded_encode u_encode (
    .data  (staging_word),
    .check (check)
  );

  always_comb begin
    for (int b = 0; b < ACTION_WORD_BITS; b++) begin
      inject_mask[b] = (inject_enable_a & (inject_position_a == 6'(b)))
                     ^ (inject_enable_b & (inject_position_b == 6'(b)));
    end
  end

  // command register, loaded once per COMMIT
  logic command_clk;

  acl_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    operation <= commit_operation;
    slice <= commit_data[3:2];
    macro <= commit_data[7:4];
    row <= commit_data[13:8];
    index <= commit_data[26:16];
    action_word <= {check, staging_word} ^ inject_mask;
  end

  // slot claims
  // A row slot is claimed into T1 by the key pins, so whether a row half is
  // waiting is held in a register of its own and the claim is one gate.
  logic row_waiting;

  assign claim = (slots != 2'd0) & ~key_valid;
  assign claim_row = row_waiting & ~key_valid;
  assign claim_action = claim & (operation != OP_ROW_LOAD);
  assign claim_write = operation == OP_ACTION_WRITE;
  assign claim_half = slots == 2'd1;
  assign claim_last = claim & (slots == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      slots <= 2'd0;
    end else if (commit) begin
      pending <= 1'b1;
      slots <= (commit_operation == OP_ROW_LOAD) ? 2'd2 : 2'd1;
    end else begin
      if (complete) begin
        pending <= 1'b0;
      end
      if (claim) begin
        slots <= slots - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_waiting <= 1'b0;
    end else if (commit) begin
      row_waiting <= commit_operation == OP_ROW_LOAD;
    end else if (claim && (slots == 2'd1)) begin
      row_waiting <= 1'b0;
    end
  end

endmodule
