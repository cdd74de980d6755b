module acl_action_store
  import acl_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // memory controls (R2)
  input  logic [SLICES-1:0]                            hit_r2,
  input  logic [SLICES-1:0]                            enable_r2,
  input  logic [SLICES-1:0]                            write_r2,
  input  logic [SLICES-1:0][SLICE_INDEX_BITS-1:0]      address_r2,
  input  logic [ACTION_WORD_BITS-1:0]                  write_data,

  // action read at A1
  input  logic                                         read_a1,
  input  logic [1:0]                                   slice,

  // words and hits (A2)
  output logic [SLICES-1:0]                            hit_a2,
  output logic [SLICES-1:0][SLICE_INDEX_BITS-1:0]      index_a2,
  output logic [SLICES-1:0][ACTION_WORD_BITS-1:0]      word_a2,
  output logic [ACTION_WORD_BITS-1:0]                  action_read
);

  // action memories (A1)
  logic [SLICES-1:0][ACTION_WORD_BITS-1:0] read_data;

  acl_sram_2048x39 u_action0 (
    .clk        (clk),
    .enable     (enable_r2[0]),
    .write      (write_r2[0]),
    .address    (address_r2[0]),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  acl_sram_2048x39 u_action1 (
    .clk        (clk),
    .enable     (enable_r2[1]),
    .write      (write_r2[1]),
    .address    (address_r2[1]),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  acl_sram_2048x39 u_action2 (
    .clk        (clk),
    .enable     (enable_r2[2]),
    .write      (write_r2[2]),
    .address    (address_r2[2]),
    .write_data (write_data),
    .read_data  (read_data[2])
  );

  acl_sram_2048x39 u_action3 (
    .clk        (clk),
    .enable     (enable_r2[3]),
    .write      (write_r2[3]),
    .address    (address_r2[3]),
    .write_data (write_data),
    .read_data  (read_data[3])
  );

  // hit and index beside the read (A1)
  logic [SLICES-1:0]                       hit_a1;
  logic [SLICES-1:0][SLICE_INDEX_BITS-1:0] index_a1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_a1 <= '0;
      hit_a2 <= '0;
    end else begin
      hit_a1 <= hit_r2;
      hit_a2 <= hit_a1;
    end
  end

  always_ff @(posedge clk) begin
    index_a1 <= address_r2;
    index_a2 <= index_a1;
    word_a2 <= read_data;
  end

  // ACTION_READ and ACTION_READ_CHECK
  logic read_clk;

  acl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_a1 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      action_read <= '0;
    end else begin
      action_read <= read_data[slice];
    end
  end

endmodule
