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

  // lowest slice with a hit, its index and its word (A2)
  output logic                                         hit_a2,
  output logic [1:0]                                   winner_a2,
  output logic [SLICE_INDEX_BITS-1:0]                  index_a2,
  output logic [ACTION_WORD_BITS-1:0]                  word_a2,
  output logic [ACTION_WORD_BITS-1:0]                  action_read
);

  // Each memory is clocked only in a cycle in which it is read or written,
  // since its clock pin draws power on every edge whatever its enable.
  logic [SLICES-1:0] memory_clk;

  for (genvar s = 0; s < SLICES; s++) begin : g_memory_clock
    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable_r2[s]),
      .test_enable (scan_en),
      .gated_clk   (memory_clk[s])
    );
  end

  // action memories (A1)
  logic [SLICES-1:0][ACTION_WORD_BITS-1:0] read_data;

  acl_sram_2048x39 u_action0 (
    .clk        (memory_clk[0]),
    .enable     (enable_r2[0]),
    .write      (write_r2[0]),
    .address    (address_r2[0]),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  acl_sram_2048x39 u_action1 (
    .clk        (memory_clk[1]),
    .enable     (enable_r2[1]),
    .write      (write_r2[1]),
    .address    (address_r2[1]),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  acl_sram_2048x39 u_action2 (
    .clk        (memory_clk[2]),
    .enable     (enable_r2[2]),
    .write      (write_r2[2]),
    .address    (address_r2[2]),
    .write_data (write_data),
    .read_data  (read_data[2])
  );

  acl_sram_2048x39 u_action3 (
    .clk        (memory_clk[3]),
    .enable     (enable_r2[3]),
    .write      (write_r2[3]),
    .address    (address_r2[3]),
    .write_data (write_data),
    .read_data  (read_data[3])
  );

  // hit and index beside the read (A1)
  logic [SLICES-1:0]                       hit_a1;
  logic [SLICES-1:0][SLICE_INDEX_BITS-1:0] index_a1;
  logic [1:0]                              winner_a1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_a1 <= '0;
      hit_a2 <= 1'b0;
    end else begin
      hit_a1 <= hit_r2;
      hit_a2 <= |hit_a1;
    end
  end

  always_comb begin
    winner_a1 = 2'd3;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (hit_a1[s]) begin
        winner_a1 = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    index_a1 <= address_r2;
    winner_a2 <= winner_a1;
    index_a2 <= index_a1[winner_a1];
  end

  // The word of the memory that was read is chosen before A2, so that the
  // resolve stage carries only SEC-DED. At most one memory is read in a
  // slot: the lowest slice with a hit, or the target of an action operation.
  logic [SLICES-1:0]           enable_a1;
  logic [ACTION_WORD_BITS-1:0] word_a1;
  logic                        word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_a1 <= '0;
    end else begin
      enable_a1 <= enable_r2;
    end
  end

  always_comb begin
    word_a1 = '0;
    for (int s = 0; s < SLICES; s++) begin
      word_a1 = word_a1 | (read_data[s] & {ACTION_WORD_BITS{enable_a1[s]}});
    end
  end

  acl_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (|enable_a1),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_a2 <= word_a1;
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
