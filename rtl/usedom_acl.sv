module usedom_acl
  import acl_pkg::*;
(
  // clocks and resets
  input  logic                         clk_core,
  input  logic                         clk_axi,
  input  logic                         clk_sensor,
  input  logic                         rst_core_n,
  input  logic                         rst_axi_n,
  input  logic                         rst_sensor_n,

  // key input
  input  logic                         key_valid,
  input  logic [KEY_BITS-1:0]          key_data,
  input  logic [TAG_BITS-1:0]          key_tag,

  // result output
  output logic                         res_valid,
  output logic                         res_hit,
  output logic [RULE_INDEX_BITS-1:0]   res_rule,
  output logic [ACTION_BITS-1:0]       res_action,
  output logic [TAG_BITS-1:0]          res_tag,

  // AXI4-Lite port
  input  logic [15:0]                  s_axi_awaddr,
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  output logic [1:0]                   s_axi_bresp,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  input  logic [15:0]                  s_axi_araddr,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,

  // test
  input  logic                         scan_mode,
  input  logic                         scan_en,
  input  logic [CHAINS-1:0]            scan_in,
  output logic [CHAINS-1:0]            scan_out,

  // sensor
  output logic                         sensor_alarm
);

  // domain resets
  logic core_rst_n;
  logic core_rst_early_n;
  logic axi_rst_n;
  logic sensor_rst_n;

  acl_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_n_sync  (core_rst_n),
    .rst_n_early (core_rst_early_n)
  );

  acl_reset_sync u_reset_axi (
    .clk        (clk_axi),
    .rst_n      (rst_axi_n),
    .scan_mode  (scan_mode),
    .rst_n_sync  (axi_rst_n),
    .rst_n_early ()
  );

  acl_reset_sync u_reset_sensor (
    .clk        (clk_sensor),
    .rst_n      (rst_sensor_n),
    .scan_mode  (scan_mode),
    .rst_n_sync  (sensor_rst_n),
    .rst_n_early ()
  );

  // bus engine and staging (AXI domain)
  logic                request;
  logic                request_write;
  logic [REGISTER_SLOTS-1:0] request_select;
  logic [31:0]         request_data;
  logic [3:0]          request_strobe;
  logic                ack;
  logic                response_error;
  logic                response_staging;
  logic [31:0]         response_data;
  logic [ROW_BITS-1:0] staging;

  acl_axi_engine u_axi (
    .clk              (clk_axi),
    .axi_rst_n        (axi_rst_n),
    .core_rst_n       (core_rst_early_n),
    .scan_en          (scan_en),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .request          (request),
    .request_write    (request_write),
    .request_select   (request_select),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .ack              (ack),
    .response_error   (response_error),
    .response_staging (response_staging),
    .response_data    (response_data),
    .staging          (staging)
  );

  // register file (core domain)
  logic                                               pending;
  logic                                               commit;
  logic [5:0]                                         inject_position_a;
  logic                                               inject_enable_a;
  logic [5:0]                                         inject_position_b;
  logic                                               inject_enable_b;
  logic                                               enable;
  logic [SLICES-1:0][GROUP_BITS-1:0][SELECT_BITS-1:0] selects;
  logic [ACTION_BITS-1:0]                             default_action;
  logic [ACTION_BITS-1:0]                             error_action;
  logic                                               count_corrected;
  logic                                               count_uncorrectable;
  logic [RULE_INDEX_BITS-1:0]                         error_index;
  logic [ACTION_WORD_BITS-1:0]                        action_read;
  logic                                               sensor_down;
  logic                                               sensor_control_write;
  logic                                               sensor_status_write;
  logic                                               sensor_threshold_write;
  logic [31:0]                                        sensor_control;
  logic [31:0]                                        sensor_threshold;
  logic [31:0]                                        sensor_codes;
  logic [31:0]                                        sensor_status;

  acl_regfile u_registers (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .axi_rst_n              (axi_rst_n),
    .request                (request),
    .request_write          (request_write),
    .request_select         (request_select),
    .request_data           (request_data),
    .request_strobe         (request_strobe),
    .ack                    (ack),
    .response_error         (response_error),
    .response_staging       (response_staging),
    .response_data          (response_data),
    .staging                (staging),
    .pending                (pending),
    .commit                 (commit),
    .inject_position_a      (inject_position_a),
    .inject_enable_a        (inject_enable_a),
    .inject_position_b      (inject_position_b),
    .inject_enable_b        (inject_enable_b),
    .enable                 (enable),
    .selects                (selects),
    .default_action         (default_action),
    .error_action           (error_action),
    .count_corrected        (count_corrected),
    .count_uncorrectable    (count_uncorrectable),
    .error_index            (error_index),
    .action_read            (action_read),
    .sensor_down            (sensor_down),
    .sensor_control_write   (sensor_control_write),
    .sensor_threshold_write (sensor_threshold_write),
    .sensor_status_write    (sensor_status_write),
    .sensor_control         (sensor_control),
    .sensor_threshold       (sensor_threshold),
    .sensor_codes           (sensor_codes),
    .sensor_status          (sensor_status)
  );

  // write sequencer
  logic                        complete;
  logic                        claim_row;
  logic                        claim_action;
  logic                        claim_write;
  logic                        claim_half;
  logic                        claim_last;
  logic [1:0]                  operation_slice;
  logic [MACRO_BITS-1:0]       operation_macro;
  logic [GROUP_BITS-1:0]       operation_row;
  logic [SLICE_INDEX_BITS-1:0] operation_index;
  logic [ACTION_WORD_BITS-1:0] action_word;

  acl_write_sequencer u_sequencer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .key_valid         (key_valid),
    .commit            (commit),
    .commit_data       (request_data),
    .staging_word      (staging[ACTION_BITS-1:0]),
    .inject_position_a (inject_position_a),
    .inject_enable_a   (inject_enable_a),
    .inject_position_b (inject_position_b),
    .inject_enable_b   (inject_enable_b),
    .complete          (complete),
    .pending           (pending),
    .claim_row         (claim_row),
    .claim_action      (claim_action),
    .claim_write       (claim_write),
    .claim_half        (claim_half),
    .claim_last        (claim_last),
    .slice             (operation_slice),
    .macro             (operation_macro),
    .row               (operation_row),
    .index             (operation_index),
    .action_word       (action_word)
  );

  // tag and operation lines
  logic                row_t1;
  logic                half_t1;
  logic                action_r1;
  logic                write_r1;
  logic                read_a1;
  logic                valid_a2;
  logic [TAG_BITS-1:0] tag_a2;

  acl_tag_line u_tag_line (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .key_valid    (key_valid),
    .key_tag      (key_tag),
    .claim_row    (claim_row),
    .claim_action (claim_action),
    .claim_write  (claim_write),
    .claim_half   (claim_half),
    .claim_last   (claim_last),
    .row_t1       (row_t1),
    .half_t1      (half_t1),
    .action_r1    (action_r1),
    .write_r1     (write_r1),
    .read_a1      (read_a1),
    .last_a1      (complete),
    .valid_a2     (valid_a2),
    .tag_a2       (tag_a2)
  );

  // key broadcast (T1, B1, B2)
  logic [SLICES-1:0]                   req_valid;
  logic [SLICES-1:0]                   req_write;
  logic [SLICES-1:0]                   req_half;
  logic [SLICES-1:0][MACRO_BITS-1:0]   req_macro;
  logic [SLICES-1:0][GROUP_BITS-1:0]   req_group;
  logic [SLICES-1:0][KEY_BITS-1:0]     req_data;

  acl_key_broadcast u_broadcast (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .key_valid (key_valid),
    .key_data  (key_data),
    .enable    (enable),
    .row_t1    (row_t1),
    .half_t1   (half_t1),
    .slice     (operation_slice),
    .macro     (operation_macro),
    .row       (operation_row),
    .staging   (staging),
    .selects   (selects),
    .req_valid (req_valid),
    .req_write (req_write),
    .req_half  (req_half),
    .req_macro (req_macro),
    .req_group (req_group),
    .req_data  (req_data)
  );

  // classifier slices (S1 to S4)
  logic [SLICES-1:0]                       rsp_hit;
  logic [SLICES-1:0][SLICE_INDEX_BITS-1:0] rsp_index;

  acl_slice u_slice0 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .req_valid  (req_valid[0]),
    .req_write  (req_write[0]),
    .req_half   (req_half[0]),
    .req_macro  (req_macro[0]),
    .req_group  (req_group[0]),
    .req_data   (req_data[0]),
    .rsp_hit    (rsp_hit[0]),
    .rsp_index  (rsp_index[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  acl_slice u_slice1 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .req_valid  (req_valid[1]),
    .req_write  (req_write[1]),
    .req_half   (req_half[1]),
    .req_macro  (req_macro[1]),
    .req_group  (req_group[1]),
    .req_data   (req_data[1]),
    .rsp_hit    (rsp_hit[1]),
    .rsp_index  (rsp_index[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  acl_slice u_slice2 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .req_valid  (req_valid[2]),
    .req_write  (req_write[2]),
    .req_half   (req_half[2]),
    .req_macro  (req_macro[2]),
    .req_group  (req_group[2]),
    .req_data   (req_data[2]),
    .rsp_hit    (rsp_hit[2]),
    .rsp_index  (rsp_index[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  acl_slice u_slice3 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .req_valid  (req_valid[3]),
    .req_write  (req_write[3]),
    .req_half   (req_half[3]),
    .req_macro  (req_macro[3]),
    .req_group  (req_group[3]),
    .req_data   (req_data[3]),
    .rsp_hit    (rsp_hit[3]),
    .rsp_index  (rsp_index[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  // top-level chains are stitched after placement
  assign scan_out[CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // result return (R1, R2)
  logic [SLICES-1:0]                       hit_r2;
  logic [SLICES-1:0]                       enable_r2;
  logic [SLICES-1:0]                       write_r2;
  logic [SLICES-1:0][SLICE_INDEX_BITS-1:0] address_r2;

  acl_result_return u_return (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .rsp_hit    (rsp_hit),
    .rsp_index  (rsp_index),
    .action_r1  (action_r1),
    .write_r1   (write_r1),
    .slice      (operation_slice),
    .index      (operation_index),
    .hit_r2     (hit_r2),
    .enable_r2  (enable_r2),
    .write_r2   (write_r2),
    .address_r2 (address_r2)
  );

  // action memories (A1, A2)
  logic                        hit_a2;
  logic [1:0]                  winner_a2;
  logic [SLICE_INDEX_BITS-1:0] index_a2;
  logic [ACTION_WORD_BITS-1:0] word_a2;

  acl_action_store u_actions (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .hit_r2      (hit_r2),
    .enable_r2   (enable_r2),
    .write_r2    (write_r2),
    .address_r2  (address_r2),
    .write_data  (action_word),
    .read_a1     (read_a1),
    .slice       (operation_slice),
    .hit_a2      (hit_a2),
    .winner_a2   (winner_a2),
    .index_a2    (index_a2),
    .word_a2     (word_a2),
    .action_read (action_read)
  );

  // resolve and result registers (O1)
  acl_resolve u_resolve (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .valid_a2            (valid_a2),
    .tag_a2              (tag_a2),
    .hit_a2              (hit_a2),
    .winner_a2           (winner_a2),
    .index_a2            (index_a2),
    .word_a2             (word_a2),
    .default_action      (default_action),
    .error_action        (error_action),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .error_index         (error_index),
    .res_valid           (res_valid),
    .res_hit             (res_hit),
    .res_rule            (res_rule),
    .res_action          (res_action),
    .res_tag             (res_tag)
  );

  // sensor interface
  logic        settings_request;
  logic        settings_ack;
  logic        held_enable;
  logic [5:0]  held_trim;
  logic [1:0]  held_select;
  logic [11:0] held_set;
  logic [11:0] held_clear;
  logic        sample_request;
  logic        sample_ack;
  logic [11:0] sample_temp;
  logic [9:0]  sample_volt;
  logic        loaded;
  logic        up;
  logic        tick_n;
  logic        sensor_enable;
  logic [5:0]  sensor_trim;
  logic [1:0]  sensor_select;
  logic [11:0] sensor_temp;
  logic [9:0]  sensor_volt;
  logic        sensor_valid;

  acl_sensor_core u_sensor_core (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .control_write    (sensor_control_write),
    .threshold_write  (sensor_threshold_write),
    .status_write     (sensor_status_write),
    .write_data       (request_data),
    .control_word     (sensor_control),
    .threshold_word   (sensor_threshold),
    .codes_word       (sensor_codes),
    .status_word      (sensor_status),
    .sensor_down      (sensor_down),
    .settings_request (settings_request),
    .settings_ack     (settings_ack),
    .held_enable      (held_enable),
    .held_trim        (held_trim),
    .held_select      (held_select),
    .held_set         (held_set),
    .held_clear       (held_clear),
    .sample_request   (sample_request),
    .sample_ack       (sample_ack),
    .sample_temp      (sample_temp),
    .sample_volt      (sample_volt),
    .loaded           (loaded),
    .alarm            (sensor_alarm),
    .up               (up),
    .tick_n           (tick_n)
  );

  acl_sensor_side u_sensor_side (
    .clk              (clk_sensor),
    .rst_n            (sensor_rst_n),
    .scan_en          (scan_en),
    .settings_request (settings_request),
    .settings_ack     (settings_ack),
    .held_enable      (held_enable),
    .held_trim        (held_trim),
    .held_select      (held_select),
    .held_set         (held_set),
    .held_clear       (held_clear),
    .sample_request   (sample_request),
    .sample_ack       (sample_ack),
    .sample_temp      (sample_temp),
    .sample_volt      (sample_volt),
    .loaded           (loaded),
    .alarm            (sensor_alarm),
    .up               (up),
    .tick_n           (tick_n),
    .sensor_enable    (sensor_enable),
    .sensor_trim      (sensor_trim),
    .sensor_select    (sensor_select),
    .sensor_temp      (sensor_temp),
    .sensor_volt      (sensor_volt),
    .sensor_valid     (sensor_valid)
  );

  tvsensor u_sensor (
    .CLK   (clk_sensor),
    .EN    (sensor_enable),
    .TRIM  (sensor_trim),
    .SEL   (sensor_select),
    .TEMP  (sensor_temp),
    .VOLT  (sensor_volt),
    .VALID (sensor_valid)
  );

endmodule
