module acl_slice_rule
  import acl_pkg::*;
(
  input  logic [FIELDS-1:0][ENTRIES-1:0] entry_match,
  input  logic [RULE_WORD_BITS-1:0]      word,
  output logic                           match
);

  localparam int CODE_BITS = 4;
  localparam logic [CODE_BITS-1:0] WILDCARD = 4'd15;

  logic [FIELDS-1:0] field_match;

  // the code is decoded to one-hot and ANDed with the match bits, which
  // arrive late, so that they pass two gates rather than a mux tree
  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    logic [CODE_BITS-1:0] code;
    logic [ENTRIES-1:0]   selected;

    assign code = word[CODE_BITS*f+1 +: CODE_BITS];

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign selected[e] = code == CODE_BITS'(e);
    end

    assign field_match[f] = (code == WILDCARD) | (|(selected & entry_match[f]));
  end

  assign match = word[0] & (&field_match);

endmodule
