module acl_sensor_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register access
  input  logic        control_write,
  input  logic        threshold_write,
  input  logic        status_write,
  input  logic [31:0] write_data,
  output logic [31:0] control_word,
  output logic [31:0] threshold_word,
  output logic [31:0] codes_word,
  output logic [31:0] status_word,
  output logic        sensor_down,

  // settings to the sensor domain
  output logic        settings_request,
  input  logic        settings_ack,
  output logic        held_enable,
  output logic [5:0]  held_trim,
  output logic [1:0]  held_select,
  output logic [11:0] held_set,
  output logic [11:0] held_clear,

  // samples from the sensor domain
  input  logic        sample_request,
  output logic        sample_ack,
  input  logic [11:0] sample_temp,
  input  logic [9:0]  sample_volt,

  // sensor domain flags
  input  logic        loaded,
  input  logic        alarm,
  input  logic        up,

  // sensor clock edges, the toggle's QN in the sensor domain
  input  logic        tick_n
);

  // synchronizers
  logic settings_ack_sync;
  logic sample_request_sync;
  logic loaded_sync;
  logic alarm_sync;
  logic up_sync;

  acl_sync u_settings_ack_sync (
    .clk (clk),
    .d   (settings_ack),
    .q   (settings_ack_sync)
  );

  acl_sync u_sample_request_sync (
    .clk (clk),
    .d   (sample_request),
    .q   (sample_request_sync)
  );

  acl_sync u_loaded_sync (
    .clk (clk),
    .d   (loaded),
    .q   (loaded_sync)
  );

  acl_sync u_alarm_sync (
    .clk (clk),
    .d   (alarm),
    .q   (alarm_sync)
  );

  acl_sync u_up_sync (
    .clk (clk),
    .d   (up),
    .q   (up_sync)
  );

  assign sensor_down = ~up_sync;

  // ALARM_SEEN, a write of SENSOR_STATUS wins over the alarm
  logic alarm_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || status_write) begin
      alarm_seen <= 1'b0;
    end else if (alarm_sync) begin
      alarm_seen <= 1'b1;
    end
  end

  // SENSOR_CONTROL
  logic       enable;
  logic [5:0] trim;
  logic [1:0] select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      trim <= '0;
      select <= '0;
    end else if (control_write) begin
      enable <= write_data[0];
      trim <= write_data[13:8];
      select <= write_data[17:16];
    end
  end

  // SENSOR_THRESHOLD
  logic        threshold_clk;
  logic [11:0] set;
  logic [11:0] clear;

  acl_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      set <= 12'hFFF;
      clear <= 12'hFFF;
    end else begin
      set <= write_data[11:0];
      clear <= write_data[27:16];
    end
  end

  // Sensor clock edges after a core reset. The toggle of the sensor domain
  // is synchronized by two registers and a third holds the synchronized
  // value of the edge before, so that a change shows as an edge. All three
  // are built as spare cells build them, flops with QN only and no reset
  // pin: acl_sync passes tick_n through, and tick_seen is the QN of a flop
  // that takes the synchronized tick_n, so there is no edge while the two
  // differ.
  logic tick_sync_n;
  logic tick_seen;
  logic no_edge;

  acl_sync u_tick_sync (
    .clk (clk),
    .d   (tick_n),
    .q   (tick_sync_n)
  );

  DFFHQNx1_ASAP7_75t_R u_tick_seen (
    .QN  (tick_seen),
    .D   (tick_sync_n),
    .CLK (clk)
  );

  assign no_edge = tick_sync_n ^ tick_seen;

  // settings handshake
  logic       dirty;
  logic [4:0] guard;
  logic       start;

  // After a core reset the first transfer waits until guard has counted
  // four sensor clock edges, so that a request cut by the reset has left the
  // sensor side's synchronizer, and its answer has come back, before a new
  // one with new settings is raised. The wait is counted in sensor edges
  // because the sensor clock and the reset length are each chip's own.
  assign start = rst_n & ~settings_request & ~settings_ack_sync & (|guard[4:2]) & (dirty | ~loaded_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_request <= 1'b0;
      dirty <= 1'b1;
      guard <= '0;
    end else begin
      if (!no_edge && !(&guard)) begin
        guard <= guard + 5'd1;
      end

      if (start) begin
        settings_request <= 1'b1;
      end else if (settings_ack_sync) begin
        settings_request <= 1'b0;
      end

      if (control_write || threshold_write) begin
        dirty <= 1'b1;
      end else if (start) begin
        dirty <= 1'b0;
      end
    end
  end

  // settings held while the request is up
  logic held_clk;

  acl_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_enable <= enable;
    held_trim <= trim;
    held_select <= select;
    held_set <= set;
    held_clear <= clear;
  end

  // sample handshake and SENSOR_CODES
  logic        take;
  logic        codes_clk;
  logic        received;
  logic [11:0] temp;
  logic [9:0]  volt;

  assign take = sample_request_sync & ~sample_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_ack <= 1'b0;
    end else if (take) begin
      sample_ack <= 1'b1;
    end else if (!sample_request_sync) begin
      sample_ack <= 1'b0;
    end
  end

  acl_clock_gate u_codes_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (codes_clk)
  );

  always_ff @(posedge codes_clk) begin
    if (!rst_n) begin
      received <= 1'b0;
      temp <= '0;
      volt <= '0;
    end else begin
      received <= 1'b1;
      temp <= sample_temp;
      volt <= sample_volt;
    end
  end

  // register words
  assign control_word = {14'd0, select, 2'd0, trim, 7'd0, enable};
  assign threshold_word = {4'd0, clear, 4'd0, set};
  assign codes_word = {received, 5'd0, volt, 4'd0, temp};
  assign status_word = {29'd0, alarm_seen, loaded_sync, alarm_sync};

endmodule
