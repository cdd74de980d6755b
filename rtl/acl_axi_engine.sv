module acl_axi_engine
  import acl_pkg::*;
(
  input  logic                clk,
  input  logic                axi_rst_n,
  input  logic                core_rst_n,
  input  logic                scan_en,

  // AXI4-Lite port
  input  logic [15:0]         s_axi_awaddr,
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  output logic [1:0]          s_axi_bresp,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  input  logic [15:0]         s_axi_araddr,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,

  // access to the core register file
  output logic                request,
  output logic                request_write,
  output logic [REGISTER_SLOTS-1:0] request_select,
  output logic [31:0]         request_data,
  output logic [3:0]          request_strobe,
  input  logic                ack,
  input  logic                response_error,
  input  logic                response_staging,
  input  logic [31:0]         response_data,

  output logic [ROW_BITS-1:0] staging
);

  localparam int STAGING_WORDS = ROW_BITS / 32;

  // A core reset leaves the engine as it is: a transfer already taken is
  // held, with no ready or valid shown, and served once the core is back.
  // The core's early reset view is registered on clk_axi, because it can
  // change on a core edge between two AXI edges, which leaves no time to
  // reach the AXI outputs. It falls two core edges before the core domain
  // reset takes effect, so the port has closed by then.
  logic active;
  logic core_up;
  logic shown;

  assign active = axi_rst_n;
  assign shown = axi_rst_n & core_up;

  always_ff @(posedge clk) begin
    core_up <= core_rst_n;
  end

  // engine state
  logic        open;
  logic        address_held;
  logic        data_held;
  logic        read_held;
  logic        write_valid;
  logic        read_valid;
  logic        response_slverr;
  logic [REGISTER_SLOTS-1:0] write_select;
  logic [REGISTER_SLOTS-1:0] read_select;
  logic [31:0] read_data;

  // handshakes, closed while a transfer is served
  logic busy;
  logic address_take;
  logic data_take;
  logic read_take;
  logic start_write;
  logic start_read;
  logic done;

  assign busy = request | write_valid | read_valid;
  assign s_axi_awready = shown & open & ~busy & ~address_held;
  assign s_axi_wready = shown & open & ~busy & ~data_held;
  assign s_axi_arready = shown & open & ~busy & ~read_held;
  assign address_take = s_axi_awvalid & s_axi_awready;
  assign data_take = s_axi_wvalid & s_axi_wready;
  assign read_take = s_axi_arvalid & s_axi_arready;

  // a write goes first when both are held, and a new request waits until
  // the acknowledge of the last one has fallen
  assign start_write = ~busy & address_held & data_held & ~ack;
  assign start_read = ~busy & read_held & ~address_held & ~data_held & ~ack;
  assign done = request & ack;

  always_ff @(posedge clk) begin
    if (!active) begin
      open <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      read_held <= 1'b0;
      request <= 1'b0;
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      response_slverr <= 1'b0;
    end else begin
      open <= 1'b1;

      if (address_take) begin
        address_held <= 1'b1;
      end else if (start_write) begin
        address_held <= 1'b0;
      end

      if (data_take) begin
        data_held <= 1'b1;
      end else if (start_write) begin
        data_held <= 1'b0;
      end

      if (read_take) begin
        read_held <= 1'b1;
      end else if (start_read) begin
        read_held <= 1'b0;
      end

      if (start_write || start_read) begin
        request <= 1'b1;
      end else if (done) begin
        request <= 1'b0;
      end

      if (done && request_write) begin
        write_valid <= 1'b1;
      end else if (s_axi_bready && core_up) begin
        write_valid <= 1'b0;
      end

      if (done && !request_write) begin
        read_valid <= 1'b1;
      end else if (s_axi_rready && core_up) begin
        read_valid <= 1'b0;
      end

      if (done) begin
        response_slverr <= response_error;
      end
    end
  end

  assign s_axi_bvalid = shown & write_valid;
  assign s_axi_rvalid = shown & read_valid;

  // held address, data and response
  // The address is decoded to its register slot when it is taken, so that
  // the core side only ANDs and ORs registers inside its own cycle.
  always_ff @(posedge clk) begin
    if (address_take) begin
      write_select <= register_select(s_axi_awaddr[15:2]);
    end
    if (data_take) begin
      request_data <= s_axi_wdata;
      request_strobe <= s_axi_wstrb;
    end
    if (read_take) begin
      read_select <= register_select(s_axi_araddr[15:2]);
    end
    if (start_write || start_read) begin
      request_write <= start_write;
    end
    if (done) begin
      read_data <= response_data;
    end
  end

  assign request_select = request_write ? write_select : read_select;
  // responses read as zero while their valid is low
  assign s_axi_bresp = {response_slverr & s_axi_bvalid, 1'b0};
  assign s_axi_rresp = {response_slverr & s_axi_rvalid, 1'b0};
  assign s_axi_rdata = read_data & {32{s_axi_rvalid}};

  // STAGING, written once the core side has allowed it
  for (genvar k = 0; k < STAGING_WORDS; k++) begin : g_staging
    logic        staging_clk;
    logic        load;
    logic [31:0] value;

    assign load = active & done & request_write & response_staging & write_select[4 + k];

    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      value <= request_data;
    end

    assign staging[32*k +: 32] = value;
  end

endmodule
