module acl_slice
  import acl_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        req_valid,
  input  logic                        req_write,
  input  logic                        req_half,
  input  logic [MACRO_BITS-1:0]       req_macro,
  input  logic [GROUP_BITS-1:0]       req_group,
  input  logic [KEY_BITS-1:0]         req_data,
  output logic                        rsp_hit,
  output logic [SLICE_INDEX_BITS-1:0] rsp_index,
  input  logic                        scan_en,
  input  logic [SLICE_CHAINS-1:0]     scan_in,
  output logic [SLICE_CHAINS-1:0]     scan_out
);

  // request registers (S1)
  logic                  s1_valid;
  logic                  s1_write;
  logic                  s1_half;
  logic [MACRO_BITS-1:0] s1_macro;
  logic [GROUP_BITS-1:0] s1_group;
  logic [KEY_BITS-1:0]   s1_data;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= req_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s1_write <= req_write;
    s1_half <= req_half;
    s1_macro <= req_macro;
    s1_group <= req_group;
    s1_data <= req_data;
  end

  // slot decode
  logic lookup;
  logic row_write;

  assign lookup = s1_valid & ~s1_write;
  assign row_write = s1_valid & s1_write & s1_half;

  // write registers
  logic                load_low;
  logic                load_high;
  logic                low_clk;
  logic                high_clk;
  logic [KEY_BITS-1:0] write_low;
  logic [KEY_BITS-1:0] write_high;
  logic [ROW_BITS-1:0] write_row;

  assign load_low = req_valid & req_write & ~req_half;
  assign load_high = req_valid & req_write & req_half;

  acl_clock_gate u_low_gate (
    .clk         (clk_core),
    .enable      (load_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  acl_clock_gate u_high_gate (
    .clk         (clk_core),
    .enable      (load_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    write_low <= req_data;
  end

  always_ff @(posedge high_clk) begin
    write_high <= req_data;
  end

  assign write_row = {write_high, write_low};

  // key copy (S2)
  logic                  s2_valid;
  logic [KEY_BITS-1:0]   s2_key;
  logic [GROUP_BITS-1:0] s2_group;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= lookup;
    end
  end

  always_ff @(posedge clk_core) begin
    s2_key <= s1_data;
    s2_group <= s1_group;
  end

  // entry memories and compare
  logic [FIELDS-1:0][ENTRIES-1:0] entry_match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                write;
    logic                enable;
    logic [ROW_BITS-1:0] row;
    logic [FIELDS-1:0]   match;

    assign write = row_write & (s1_macro == MACRO_BITS'(e));
    assign enable = lookup | write;

    acl_sram_64x256 u_sram (
      .clk        (clk_core),
      .enable     (enable),
      .write      (write),
      .address    (s1_group),
      .write_data (write_row),
      .read_data  (row)
    );

    acl_slice_match u_match (
      .key   (s2_key),
      .value (row[KEY_BITS-1:0]),
      .mask  (row[ROW_BITS-1:KEY_BITS]),
      .match (match)
    );

    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      assign entry_match[f][e] = match[f];
    end
  end

  // rule memories
  logic [RULE_MACROS-1:0][ROW_BITS-1:0] rule_row;
  logic [RULES-1:0][RULE_WORD_BITS-1:0] rule_word;

  for (genvar m = 0; m < RULE_MACROS; m++) begin : g_rule
    logic write;
    logic enable;

    assign write = row_write & (s1_macro == MACRO_BITS'(ENTRIES + m));
    assign enable = lookup | write;

    acl_sram_64x256 u_sram (
      .clk        (clk_core),
      .enable     (enable),
      .write      (write),
      .address    (s1_group),
      .write_data (write_row),
      .read_data  (rule_row[m])
    );
  end

  for (genvar r = 0; r < RULES; r++) begin : g_word
    assign rule_word[r] = rule_row[r / RULES_PER_ROW][RULE_WORD_BITS*(r % RULES_PER_ROW) +: RULE_WORD_BITS];
  end

  // match bits and rule words (S3)
  logic                                 s3_valid;
  logic [GROUP_BITS-1:0]                s3_group;
  logic [FIELDS-1:0][ENTRIES-1:0]       s3_match;
  logic [RULES-1:0][RULE_WORD_BITS-1:0] s3_rule_word;

  // GROUP_OFF rides in the last rule row, so a group that is off clears the
  // valid bit in the cycle of its rule words and the result is a miss
  logic group_off;

  assign group_off = rule_row[RULE_MACROS-1][GROUP_OFF_BIT];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & ~group_off;
    end
  end

  always_ff @(posedge clk_core) begin
    s3_group <= s2_group;
    s3_match <= entry_match;
    s3_rule_word <= rule_word;
  end

  // rule terms and priority
  logic [RULES-1:0]     rule_match;
  logic                 hit;
  logic [RULE_BITS-1:0] rule;
  logic                 result_hit;

  for (genvar r = 0; r < RULES; r++) begin : g_rule_term
    acl_slice_rule u_rule (
      .entry_match (s3_match),
      .word        (s3_rule_word[r]),
      .match       (rule_match[r])
    );
  end

  acl_slice_priority u_priority (
    .rule_match (rule_match),
    .hit        (hit),
    .rule       (rule)
  );

  // the memories are undefined until loaded, so the result is forced to
  // zero by the valid bit and never carries an unknown out of an idle slot
  assign result_hit = s3_valid & hit;

  // response (S4)
  always_ff @(posedge clk_core) begin
    rsp_hit <= result_hit;
    rsp_index <= {s3_group, rule} & {SLICE_INDEX_BITS{result_hit}};
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
