module acl_key_broadcast
  import acl_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,

  // key at the pins and lookup enable
  input  logic                                               key_valid,
  input  logic [KEY_BITS-1:0]                                key_data,
  input  logic                                               enable,

  // row half in a claimed slot
  input  logic                                               row_t1,
  input  logic                                               half_t1,
  input  logic [1:0]                                         slice,
  input  logic [MACRO_BITS-1:0]                              macro,
  input  logic [GROUP_BITS-1:0]                              row,
  input  logic [ROW_BITS-1:0]                                staging,

  // group selects of every slice
  input  logic [SLICES-1:0][GROUP_BITS-1:0][SELECT_BITS-1:0] selects,

  // slice requests (B2)
  output logic [SLICES-1:0]                                  req_valid,
  output logic [SLICES-1:0]                                  req_write,
  output logic [SLICES-1:0]                                  req_half,
  output logic [SLICES-1:0][MACRO_BITS-1:0]                  req_macro,
  output logic [SLICES-1:0][GROUP_BITS-1:0]                  req_group,
  output logic [SLICES-1:0][KEY_BITS-1:0]                    req_data
);

  localparam int SIDES = 2;

  // key capture (T1)
  logic                lookup_t1;
  logic [KEY_BITS-1:0] key_t1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_t1 <= 1'b0;
    end else begin
      lookup_t1 <= key_valid & enable;
    end
  end

  always_ff @(posedge clk) begin
    key_t1 <= key_data;
  end

  // row half or key
  logic [KEY_BITS-1:0] data_t1;

  assign data_t1 = !row_t1 ? key_t1
                 : half_t1 ? staging[ROW_BITS-1:KEY_BITS]
                 : staging[KEY_BITS-1:0];

  // group extraction at the centre (T1 to B1), from the key alone, since a
  // row slot takes its row as the group instead
  logic [SLICES-1:0][GROUP_BITS-1:0] group_t1;
  logic [SLICES-1:0][GROUP_BITS-1:0] group_b1;

  for (genvar s = 0; s < SLICES; s++) begin : g_extract
    acl_group_extract u_extract (
      .key     (key_t1),
      .selects (selects[s]),
      .group   (group_t1[s])
    );
  end

  always_ff @(posedge clk) begin
    group_b1 <= group_t1;
  end

  // first hop (B1), one copy for each half of the strip
  logic [SIDES-1:0]                  lookup_b1;
  logic [SIDES-1:0]                  write_b1;
  logic [SIDES-1:0]                  half_b1;
  logic [SIDES-1:0]                  target_b1;
  logic [SIDES-1:0][MACRO_BITS-1:0]  macro_b1;
  logic [SIDES-1:0][GROUP_BITS-1:0]  row_b1;
  logic [SIDES-1:0][KEY_BITS-1:0]    data_b1;

  for (genvar side = 0; side < SIDES; side++) begin : g_side
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lookup_b1[side] <= 1'b0;
        write_b1[side] <= 1'b0;
      end else begin
        lookup_b1[side] <= lookup_t1;
        write_b1[side] <= row_t1 & (slice[1] == 1'(side));
      end
    end

    always_ff @(posedge clk) begin
      half_b1[side] <= half_t1;
      target_b1[side] <= slice[0];
      macro_b1[side] <= macro;
      row_b1[side] <= row;
      data_b1[side] <= data_t1;
    end
  end

  // second hop (B2)
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int SIDE = s / SIDES;

    logic target;

    assign target = write_b1[SIDE] & (target_b1[SIDE] == 1'(s % SIDES));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[s] <= 1'b0;
        req_write[s] <= 1'b0;
      end else begin
        req_valid[s] <= lookup_b1[SIDE] | target;
        req_write[s] <= target;
      end
    end

    always_ff @(posedge clk) begin
      req_half[s] <= half_b1[SIDE];
      req_macro[s] <= macro_b1[SIDE];
      req_group[s] <= write_b1[SIDE] ? row_b1[SIDE] : group_b1[s];
      req_data[s] <= data_b1[SIDE];
    end
  end

endmodule
