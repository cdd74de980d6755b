module acl_slice_priority
  import acl_pkg::*;
(
  input  logic [RULES-1:0]     rule_match,
  output logic                 hit,
  output logic [RULE_BITS-1:0] rule
);

  // binary tree, node 1 at the root and leaf r at node RULES+r, so that the
  // depth is RULE_BITS multiplexers rather than a chain of RULES
  logic [2*RULES-1:1]   node_hit;
  logic [RULE_BITS-1:0] node_rule [2*RULES-1:1];

  for (genvar r = 0; r < RULES; r++) begin : g_leaf
    assign node_hit[RULES+r] = rule_match[r];
    assign node_rule[RULES+r] = '0;
  end

  // the lower half wins
  for (genvar level = 0; level < RULE_BITS; level++) begin : g_level
    for (genvar n = 0; n < (1 << level); n++) begin : g_node
      localparam int NODE = (1 << level) + n;
      localparam logic [RULE_BITS-1:0] UPPER = 1 << (RULE_BITS - 1 - level);

      assign node_hit[NODE] = node_hit[2*NODE] | node_hit[2*NODE+1];
      assign node_rule[NODE] = node_hit[2*NODE] ? node_rule[2*NODE] : (node_rule[2*NODE+1] | UPPER);
    end
  end

  assign hit = node_hit[1];
  assign rule = node_rule[1];

endmodule
