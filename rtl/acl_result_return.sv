module acl_result_return
  import acl_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  // slice responses
  input  logic [SLICES-1:0]                            rsp_hit,
  input  logic [SLICES-1:0][SLICE_INDEX_BITS-1:0]      rsp_index,

  // action operation at R1
  input  logic                                         action_r1,
  input  logic                                         write_r1,
  input  logic [1:0]                                   slice,
  input  logic [SLICE_INDEX_BITS-1:0]                  index,

  // action memory controls (R2)
  output logic [SLICES-1:0]                            hit_r2,
  output logic [SLICES-1:0]                            enable_r2,
  output logic [SLICES-1:0]                            write_r2,
  output logic [SLICES-1:0][SLICE_INDEX_BITS-1:0]      address_r2
);

  // first return hop (R1)
  logic [SLICES-1:0]                       hit_r1;
  logic [SLICES-1:0][SLICE_INDEX_BITS-1:0] index_r1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_r1 <= '0;
    end else begin
      hit_r1 <= rsp_hit;
    end
  end

  always_ff @(posedge clk) begin
    index_r1 <= rsp_index;
  end

  // lowest slice with a hit, whose action memory alone is read
  logic [SLICES-1:0] lowest_r1;

  assign lowest_r1 = hit_r1 & ~(hit_r1 - 1'b1);

  // action address (R2)
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic target;

    assign target = action_r1 & (slice == 2'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit_r2[s] <= 1'b0;
        enable_r2[s] <= 1'b0;
        write_r2[s] <= 1'b0;
      end else begin
        hit_r2[s] <= hit_r1[s];
        enable_r2[s] <= lowest_r1[s] | target;
        write_r2[s] <= target & write_r1;
      end
    end

    always_ff @(posedge clk) begin
      address_r2[s] <= target ? index : index_r1[s];
    end
  end

endmodule
