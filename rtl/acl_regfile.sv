module acl_regfile
  import acl_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               scan_en,

  // access from the bus engine
  input  logic                                               axi_rst_n,
  input  logic                                               request,
  input  logic                                               request_write,
  input  logic [REGISTER_SLOTS-1:0]                          request_select,
  input  logic [31:0]                                        request_data,
  input  logic [3:0]                                         request_strobe,
  output logic                                               ack,
  output logic                                               response_error,
  output logic                                               response_staging,
  output logic [31:0]                                        response_data,

  // staging register and write sequencer
  input  logic [ROW_BITS-1:0]                                staging,
  input  logic                                               pending,
  output logic                                               commit,
  output logic [5:0]                                         inject_position_a,
  output logic                                               inject_enable_a,
  output logic [5:0]                                         inject_position_b,
  output logic                                               inject_enable_b,

  // lookup configuration
  output logic                                               enable,
  output logic [SLICES-1:0][GROUP_BITS-1:0][SELECT_BITS-1:0] selects,
  output logic [ACTION_BITS-1:0]                             default_action,
  output logic [ACTION_BITS-1:0]                             error_action,

  // ecc events and action reads
  input  logic                                               count_corrected,
  input  logic                                               count_uncorrectable,
  input  logic [RULE_INDEX_BITS-1:0]                         error_index,
  input  logic [ACTION_WORD_BITS-1:0]                        action_read,

  // sensor registers
  input  logic                                               sensor_down,
  output logic                                               sensor_control_write,
  output logic                                               sensor_threshold_write,
  output logic                                               sensor_status_write,
  input  logic [31:0]                                        sensor_control,
  input  logic [31:0]                                        sensor_threshold,
  input  logic [31:0]                                        sensor_codes,
  input  logic [31:0]                                        sensor_status
);

  // register slots (word address, less 4 from EXTRACT on)
  localparam int CONTROL = 0;
  localparam int STATUS = 1;
  localparam int COMMIT = 2;
  localparam int INFO = 3;
  localparam int STAGING_FIRST = 4;
  localparam int STAGING_LAST = 11;
  localparam int EXTRACT_FIRST = 12;
  localparam int DEFAULT_ACTION = 20;
  localparam int ERROR_ACTION = 21;
  localparam int ACTION_READ = 22;
  localparam int ACTION_READ_CHECK = 23;
  localparam int ECC_CORRECTED = 24;
  localparam int ECC_UNCORRECTABLE = 25;
  localparam int ECC_LAST_INDEX = 26;
  localparam int ECC_INJECT = 27;
  localparam int SENSOR_CONTROL = 28;
  localparam int SENSOR_THRESHOLD = 29;
  localparam int SENSOR_CODES = 30;
  localparam int SENSOR_STATUS = 31;

  localparam logic [REGISTER_SLOTS-1:0] WRITABLE = 32'hBF3F_FFF5;
  localparam logic [REGISTER_SLOTS-1:0] SENSOR = 32'hF000_0000;

  localparam logic [31:0] INFO_VALUE = {20'd0, 4'(SLICES), 4'd0, 4'(ENTRIES)};
  localparam int EXTRACT_WORDS = 2 * SLICES;

  // register state
  logic [15:0]                                corrected_count;
  logic [15:0]                                uncorrectable_count;
  logic                                       last_valid;
  logic                                       last_uncorrectable;
  logic [RULE_INDEX_BITS-1:0]                 last_index;
  logic [EXTRACT_WORDS-1:0][31:0]             extract_word;

  // access decode
  logic                                   access;
  logic                                   mapped;
  logic                                   writable;
  logic                                   refused;
  logic                                   staging_access;
  logic                                   commit_refused;
  logic                                   error;
  logic [REGISTER_SLOTS-1:0][31:0]        slot_value;
  logic [31:0]                            read_value;
  logic [1:0]                             commit_operation;
  logic [3:0]                             commit_macro;

  assign access = rst_n & request & axi_rst_n & ~ack;
  assign commit_operation = request_data[1:0];
  assign commit_macro = request_data[7:4];
  assign staging_access = |request_select[STAGING_LAST:STAGING_FIRST];
  assign mapped = |request_select;
  assign writable = |(request_select & WRITABLE);
  assign commit_refused = pending | (commit_operation == 2'd0)
                        | ((commit_operation == OP_ROW_LOAD) & (commit_macro > 4'(MACROS - 1)));
  assign refused = (request_write & staging_access & pending)
                 | (request_write & request_select[COMMIT] & commit_refused)
                 | (sensor_down & |(request_select & SENSOR));

  // read values by slot
  assign slot_value[CONTROL] = {31'd0, enable};
  assign slot_value[STATUS] = {30'd0, sensor_down, pending};
  assign slot_value[COMMIT] = '0;
  assign slot_value[INFO] = INFO_VALUE;
  assign slot_value[STAGING_LAST:STAGING_FIRST] = staging;
  assign slot_value[EXTRACT_FIRST+EXTRACT_WORDS-1:EXTRACT_FIRST] = extract_word;
  assign slot_value[DEFAULT_ACTION] = default_action;
  assign slot_value[ERROR_ACTION] = error_action;
  assign slot_value[ACTION_READ] = action_read[ACTION_BITS-1:0];
  assign slot_value[ACTION_READ_CHECK] = {25'd0, action_read[ACTION_WORD_BITS-1:ACTION_BITS]};
  assign slot_value[ECC_CORRECTED] = {16'd0, corrected_count};
  assign slot_value[ECC_UNCORRECTABLE] = {16'd0, uncorrectable_count};
  assign slot_value[ECC_LAST_INDEX] = {last_valid, 14'd0, last_uncorrectable, 3'd0, last_index};
  assign slot_value[ECC_INJECT] = {16'd0, inject_enable_b, 1'b0, inject_position_b, inject_enable_a, 1'b0, inject_position_a};
  assign slot_value[SENSOR_CONTROL] = sensor_control;
  assign slot_value[SENSOR_THRESHOLD] = sensor_threshold;
  assign slot_value[SENSOR_CODES] = sensor_codes;
  assign slot_value[SENSOR_STATUS] = sensor_status;

  always_comb begin
    read_value = '0;
    for (int slot = 0; slot < REGISTER_SLOTS; slot++) begin
      read_value = read_value | (slot_value[slot] & {32{request_select[slot]}});
    end
  end

  assign error = ~mapped | refused | (request_write & (~writable | (request_strobe != 4'hF)));

  // write strobes, one for each slot
  logic [REGISTER_SLOTS-1:0] write_to;

  assign write_to = (access & request_write & ~error) ? request_select : '0;
  assign commit = write_to[COMMIT];
  assign sensor_control_write = write_to[SENSOR_CONTROL];
  assign sensor_threshold_write = write_to[SENSOR_THRESHOLD];
  assign sensor_status_write = write_to[SENSOR_STATUS];

  // response, held while ack is high
  logic response_clk;

  acl_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= error;
    response_staging <= request_write & staging_access & ~error;
    response_data <= (error | request_write) ? '0 : read_value;
  end

  // the request is ignored while the bus engine is in reset, so that a
  // request cut by that reset is never taken as a new access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!(request & axi_rst_n)) begin
      ack <= 1'b0;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_to[CONTROL]) begin
      enable <= request_data[0];
    end
  end

  // EXTRACT, four selects in even words and two in odd ones
  for (genvar k = 0; k < EXTRACT_WORDS; k++) begin : g_extract
    localparam int SLICE = k / 2;
    localparam int FIRST = (k % 2) * 4;
    localparam int COUNT = (k % 2 == 0) ? 4 : 2;

    logic                                extract_clk;
    logic [COUNT-1:0][SELECT_BITS-1:0]   value;

    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_to[EXTRACT_FIRST + k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (extract_clk)
    );

    for (genvar i = 0; i < COUNT; i++) begin : g_select
      always_ff @(posedge extract_clk) begin
        if (!rst_n) begin
          value[i] <= SELECT_BITS'(FIRST + i);
        end else begin
          value[i] <= request_data[8*i +: SELECT_BITS];
        end
      end

      assign selects[SLICE][FIRST + i] = value[i];
      assign extract_word[k][8*i +: 8] = {1'b0, value[i]};
    end

    if (COUNT < 4) begin : g_unused
      assign extract_word[k][31:8*COUNT] = '0;
    end
  end

  // DEFAULT_ACTION and ERROR_ACTION
  logic default_clk;
  logic error_clk;

  acl_clock_gate u_default_gate (
    .clk         (clk),
    .enable      (write_to[DEFAULT_ACTION] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (default_clk)
  );

  acl_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (write_to[ERROR_ACTION] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge default_clk) begin
    if (!rst_n) begin
      default_action <= '0;
    end else begin
      default_action <= request_data;
    end
  end

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      error_action <= '0;
    end else begin
      error_action <= request_data;
    end
  end

  // ECC_INJECT, cleared by the action write that uses it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_position_a <= '0;
      inject_enable_a <= 1'b0;
      inject_position_b <= '0;
      inject_enable_b <= 1'b0;
    end else if (write_to[ECC_INJECT]) begin
      inject_position_a <= request_data[5:0];
      inject_enable_a <= request_data[7];
      inject_position_b <= request_data[13:8];
      inject_enable_b <= request_data[15];
    end else if (commit && (commit_operation == OP_ACTION_WRITE)) begin
      inject_position_a <= '0;
      inject_enable_a <= 1'b0;
      inject_position_b <= '0;
      inject_enable_b <= 1'b0;
    end
  end

  // ecc counters, a write wins over a count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
    end else if (write_to[ECC_CORRECTED]) begin
      corrected_count <= '0;
    end else if (count_corrected && (corrected_count != 16'hFFFF)) begin
      corrected_count <= corrected_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncorrectable_count <= '0;
    end else if (write_to[ECC_UNCORRECTABLE]) begin
      uncorrectable_count <= '0;
    end else if (count_uncorrectable && (uncorrectable_count != 16'hFFFF)) begin
      uncorrectable_count <= uncorrectable_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_uncorrectable <= 1'b0;
      last_index <= '0;
    end else if (write_to[ECC_LAST_INDEX]) begin
      last_valid <= 1'b0;
      last_uncorrectable <= 1'b0;
      last_index <= '0;
    end else if (count_corrected || count_uncorrectable) begin
      last_valid <= 1'b1;
      last_uncorrectable <= count_uncorrectable;
      last_index <= error_index;
    end
  end

endmodule
