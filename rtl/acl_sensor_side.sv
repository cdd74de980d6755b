module acl_sensor_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // settings from the core domain
  input  logic        settings_request,
  output logic        settings_ack,
  input  logic        held_enable,
  input  logic [5:0]  held_trim,
  input  logic [1:0]  held_select,
  input  logic [11:0] held_set,
  input  logic [11:0] held_clear,

  // samples to the core domain
  output logic        sample_request,
  input  logic        sample_ack,
  output logic [11:0] sample_temp,
  output logic [9:0]  sample_volt,

  // flags for the core domain
  output logic        loaded,
  output logic        alarm,
  output logic        up,

  // sensor clock edges, for the core side's wait after a core reset
  output logic        tick_n,

  // sensor pins
  output logic        sensor_enable,
  output logic [5:0]  sensor_trim,
  output logic [1:0]  sensor_select,
  input  logic [11:0] sensor_temp,
  input  logic [9:0]  sensor_volt,
  input  logic        sensor_valid
);

  // synchronizers
  logic settings_request_sync;
  logic sample_ack_sync;

  acl_sync u_settings_request_sync (
    .clk (clk),
    .d   (settings_request),
    .q   (settings_request_sync)
  );

  acl_sync u_sample_ack_sync (
    .clk (clk),
    .d   (sample_ack),
    .q   (sample_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up <= 1'b0;
    end else begin
      up <= 1'b1;
    end
  end

  // Sensor clock edges: a register that inverts at every edge and is
  // cleared by the domain reset, which the core side counts after a core
  // reset. It is written as a spare cell builds it, a flop with QN only and
  // no reset pin, since release 2.2 adds it in metal to released layouts.
  // tick_n is its QN, so the flop holds the toggle and takes tick_n while
  // the domain is out of reset.
  logic tick_next;

  assign tick_next = tick_n & rst_n;

  DFFHQNx1_ASAP7_75t_R u_tick (
    .QN  (tick_n),
    .D   (tick_next),
    .CLK (clk)
  );

  // settings handshake
  logic take;

  assign take = settings_request_sync & ~settings_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_ack <= 1'b0;
      loaded <= 1'b0;
    end else if (take) begin
      settings_ack <= 1'b1;
      loaded <= 1'b1;
    end else if (!settings_request_sync) begin
      settings_ack <= 1'b0;
    end
  end

  // settings, driven to the sensor and used by the alarm
  logic        settings_clk;
  logic [11:0] set;
  logic [11:0] clear;

  acl_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      sensor_enable <= 1'b0;
      sensor_trim <= '0;
      sensor_select <= '0;
      set <= 12'hFFF;
      clear <= 12'hFFF;
    end else begin
      sensor_enable <= held_enable;
      sensor_trim <= held_trim;
      sensor_select <= held_select;
      set <= held_set;
      clear <= held_clear;
    end
  end

  // alarm, raising wins when both thresholds are crossed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm <= 1'b0;
    end else if (!sensor_enable) begin
      alarm <= 1'b0;
    end else if (sensor_valid && (sensor_temp >= set)) begin
      alarm <= 1'b1;
    end else if (sensor_valid && (sensor_temp < clear)) begin
      alarm <= 1'b0;
    end
  end

  // latest sample
  logic        latest_clk;
  logic        fresh;
  logic [11:0] latest_temp;
  logic [9:0]  latest_volt;

  acl_clock_gate u_latest_gate (
    .clk         (clk),
    .enable      (sensor_valid),
    .test_enable (scan_en),
    .gated_clk   (latest_clk)
  );

  always_ff @(posedge latest_clk) begin
    latest_temp <= sensor_temp;
    latest_volt <= sensor_volt;
  end

  // sample handshake
  logic start;
  logic sample_clk;

  assign start = ~sample_request & ~sample_ack_sync & fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      sample_request <= 1'b0;
    end else begin
      fresh <= sensor_valid | (fresh & ~start);
      if (start) begin
        sample_request <= 1'b1;
      end else if (sample_ack_sync) begin
        sample_request <= 1'b0;
      end
    end
  end

  acl_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_temp <= latest_temp;
    sample_volt <= latest_volt;
  end

endmodule
