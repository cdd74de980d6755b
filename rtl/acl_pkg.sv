package acl_pkg;

  // sizing
  localparam int ENTRIES = 10;
  localparam int SLICES = 4;
  localparam int GROUPS = 64;
  localparam int RULES = 32;
  localparam int FIELDS = 5;
  localparam int RULE_MACROS = 3;
  localparam int MACROS = ENTRIES + RULE_MACROS;

  // widths
  localparam int KEY_BITS = 128;
  localparam int TAG_BITS = 16;
  localparam int ROW_BITS = 256;
  localparam int RULE_WORD_BITS = 21;
  localparam int RULES_PER_ROW = 12;
  localparam int GROUP_OFF_BIT = ROW_BITS - 1;
  localparam int GROUP_BITS = 6;
  localparam int RULE_BITS = 5;
  localparam int MACRO_BITS = 4;
  localparam int SELECT_BITS = 7;
  localparam int SLICE_INDEX_BITS = GROUP_BITS + RULE_BITS;
  localparam int RULE_INDEX_BITS = 2 + SLICE_INDEX_BITS;
  localparam int ACTION_BITS = 32;
  localparam int CHECK_BITS = 7;
  localparam int ACTION_WORD_BITS = ACTION_BITS + CHECK_BITS;

  // scan chains
  localparam int SLICE_CHAINS = 2;
  localparam int CHAINS = 16;

  // commit operations
  localparam logic [1:0] OP_ROW_LOAD = 2'd1;
  localparam logic [1:0] OP_ACTION_WRITE = 2'd2;
  localparam logic [1:0] OP_ACTION_READ = 2'd3;

  // register slots, one for each mapped word: words 0x00 to 0x0B, then 0x10 to 0x23
  localparam int REGISTER_SLOTS = 32;

  function automatic logic [REGISTER_SLOTS-1:0] register_select(input logic [13:0] address);
    register_select = '0;
    if (address < 14'h00C) begin
      register_select[address[4:0]] = 1'b1;
    end else if ((address >= 14'h010) && (address <= 14'h023)) begin
      register_select[address[5:0] - 6'd4] = 1'b1;
    end
  endfunction

endpackage
