// ============================================================================
// host_if.sv
// Host interface, AXI front end and register bank
// ============================================================================

module host_if #(
  parameter int EQ_TAPS = 4
) (
  input  logic                  clk,
  input  logic                  clk_reg,
  input  logic                  clk_axi,
  input  logic                  rst_core,
  input  logic                  rst_host,
  input  logic                  rst_host_core,
  input  logic                  rst_core_host,
  output logic                  reg_clk_en,
  input  logic [15:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [15:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  input  logic [1:0]            slot_phase,
  input  logic                  sym_accept,
  input  logic                  dp_busy,
  output logic                  dpd_en,
  output logic                  adapt_en,
  output logic                  trig_seg,
  output logic                  mu_load,
  output logic [3:0]            mu_value,
  output logic [31:0]           norm_gain,
  output logic [11:0]           loop_delay,
  output logic                  cmd_capture,
  output logic                  cmd_adapt,
  output logic [32*EQ_TAPS-1:0] taps,
  input  logic                  capture_busy,
  input  logic                  capture_done,
  input  logic                  lms_busy,
  input  logic                  adapt_active,
  input  logic [15:0]           blocks,
  input  logic                  stream_start,
  input  logic                  late_wait,
  input  logic                  stall,
  input  logic                  out_empty,
  output logic                  gain_req,
  output logic                  gain_we,
  output logic [9:0]            gain_addr,
  output logic [31:0]           gain_wdata,
  output logic [3:0]            gain_wstrb,
  input  logic                  gain_ack,
  input  logic [31:0]           gain_rdata,
  output logic                  cap_req,
  output logic [10:0]           cap_addr,
  input  logic                  cap_ack,
  input  logic [31:0]           cap_rdata
);

  // ==========================================================================
  // Crossing between clk_axi and clk
  // ==========================================================================

  logic        host_toggle;
  logic        request;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        response;
  logic        response_error;
  logic [31:0] response_data;

  // ==========================================================================
  // Units
  // ==========================================================================

  host_axi u_host_axi (
    .clk_axi         (clk_axi),
    .rst_host        (rst_host),
    .rst_core_host   (rst_core_host),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .host_toggle     (host_toggle),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response        (response),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  host_regs #(
    .EQ_TAPS (EQ_TAPS)
  ) u_host_regs (
    .clk             (clk),
    .clk_reg         (clk_reg),
    .rst_core        (rst_core),
    .rst_host_core   (rst_host_core),
    .reg_clk_en      (reg_clk_en),
    .host_toggle     (host_toggle),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response        (response),
    .response_error  (response_error),
    .response_data   (response_data),
    .slot_phase      (slot_phase),
    .sym_accept      (sym_accept),
    .dp_busy         (dp_busy),
    .dpd_en          (dpd_en),
    .adapt_en        (adapt_en),
    .trig_seg        (trig_seg),
    .mu_load         (mu_load),
    .mu_value        (mu_value),
    .norm_gain       (norm_gain),
    .loop_delay      (loop_delay),
    .cmd_capture     (cmd_capture),
    .cmd_adapt       (cmd_adapt),
    .taps            (taps),
    .capture_busy    (capture_busy),
    .capture_done    (capture_done),
    .lms_busy        (lms_busy),
    .adapt_active    (adapt_active),
    .blocks          (blocks),
    .stream_start    (stream_start),
    .late_wait       (late_wait),
    .stall           (stall),
    .out_empty       (out_empty),
    .gain_req        (gain_req),
    .gain_we         (gain_we),
    .gain_addr       (gain_addr),
    .gain_wdata      (gain_wdata),
    .gain_wstrb      (gain_wstrb),
    .gain_ack        (gain_ack),
    .gain_rdata      (gain_rdata),
    .cap_req         (cap_req),
    .cap_addr        (cap_addr),
    .cap_ack         (cap_ack),
    .cap_rdata       (cap_rdata)
  );

endmodule
