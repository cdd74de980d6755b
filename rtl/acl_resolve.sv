module acl_resolve
  import acl_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  // key, hits and words (A2)
  input  logic                                         valid_a2,
  input  logic [TAG_BITS-1:0]                          tag_a2,
  input  logic                                         hit_a2,
  input  logic [1:0]                                   winner_a2,
  input  logic [SLICE_INDEX_BITS-1:0]                  index_a2,
  input  logic [ACTION_WORD_BITS-1:0]                  word_a2,

  // actions for a miss and an uncorrectable word
  input  logic [ACTION_BITS-1:0]                       default_action,
  input  logic [ACTION_BITS-1:0]                       error_action,

  // ecc events at this edge
  output logic                                         count_corrected,
  output logic                                         count_uncorrectable,
  output logic [RULE_INDEX_BITS-1:0]                   error_index,

  // result (O1)
  output logic                                         res_valid,
  output logic                                         res_hit,
  output logic [RULE_INDEX_BITS-1:0]                   res_rule,
  output logic [ACTION_BITS-1:0]                       res_action,
  output logic [TAG_BITS-1:0]                          res_tag
);

  // sec-ded on the word of the lowest slice with a hit
  logic [ACTION_BITS-1:0] data;
  logic                   corrected;
  logic                   uncorrectable;

  acl_secded_decode u_decode (
    .word          (word_a2),
    .data          (data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // action choice
  logic [ACTION_BITS-1:0] action;

  assign action = !hit_a2 ? default_action
                : uncorrectable ? error_action
                : data;

  assign error_index = {winner_a2, index_a2};
  assign count_corrected = hit_a2 & corrected;
  assign count_uncorrectable = hit_a2 & uncorrectable;

  // output registers, zero while no result
  logic present;

  // the reset is in the select as well, so that hit, rule, action and tag
  // clear at the same edge as res_valid when a reset arrives mid-traffic
  assign present = valid_a2 & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= valid_a2;
    end
  end

  always_ff @(posedge clk) begin
    res_hit <= present & hit_a2;
    res_rule <= (present & hit_a2) ? error_index : '0;
    res_action <= present ? action : '0;
    res_tag <= present ? tag_a2 : '0;
  end

endmodule
