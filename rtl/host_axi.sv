// ============================================================================
// host_axi.sv
// AXI4-Lite slave front end on clk_axi
// ============================================================================

module host_axi (
  input  logic        clk_axi,
  input  logic        rst_host,
  input  logic        rst_core_host,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        host_toggle,
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    WAIT,
    REPLY
  } state_t;

  state_t state;
  logic   have_address;
  logic   have_data;
  logic   reset_seen;
  logic   core_reset_applied;

  // host_toggle tells the core side which clk edges are clk_axi edges.
  always_ff @(posedge clk_axi or posedge rst_host) begin
    if (rst_host) begin
      host_toggle <= 1'b0;
    end else begin
      host_toggle <= !host_toggle;
    end
  end

  // rst_core_host rises two or three clk cycles ahead of rst_core. A request
  // in WAIT is given up only on this later copy, which is first seen after
  // rst_core has cleared the core side, so no response held there at an
  // earlier clk_axi edge is missed.
  always_ff @(posedge clk_axi or posedge rst_host) begin
    if (rst_host) begin
      core_reset_applied <= 1'b0;
    end else begin
      core_reset_applied <= rst_core_host;
    end
  end

  // The request and its fields cross to clk as flip-flop outputs and hold
  // until the core side answers. While the core reset is seen here no
  // address or data is taken, and a write that sees it before its request
  // is sent is answered with SLVERR and never reaches the core.
  always_ff @(posedge clk_axi or posedge rst_host) begin
    if (rst_host) begin
      state           <= IDLE;
      have_address    <= 1'b0;
      have_data       <= 1'b0;
      reset_seen      <= 1'b0;
      s_axi_awready   <= 1'b0;
      s_axi_wready    <= 1'b0;
      s_axi_arready   <= 1'b0;
      s_axi_bvalid    <= 1'b0;
      s_axi_bresp     <= OKAY;
      s_axi_rvalid    <= 1'b0;
      s_axi_rresp     <= OKAY;
      s_axi_rdata     <= 32'd0;
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= 14'd0;
      request_data    <= 32'd0;
      request_strobe  <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (!rst_core_host && !response) begin
            if (s_axi_awvalid || s_axi_wvalid) begin
              state         <= WRITE;
              request_write <= 1'b1;
              have_address  <= 1'b0;
              have_data     <= 1'b0;
              reset_seen    <= 1'b0;
              s_axi_awready <= s_axi_awvalid;
              s_axi_wready  <= s_axi_wvalid;
            end else if (s_axi_arvalid) begin
              state         <= READ;
              request_write <= 1'b0;
              s_axi_arready <= 1'b1;
            end
          end
        end

        WRITE: begin
          if (s_axi_awready && s_axi_awvalid) begin
            request_address <= s_axi_awaddr[15:2];
            have_address    <= 1'b1;
          end
          if (s_axi_wready && s_axi_wvalid) begin
            request_data   <= s_axi_wdata;
            request_strobe <= s_axi_wstrb;
            have_data      <= 1'b1;
          end
          if (rst_core_host) begin
            reset_seen <= 1'b1;
          end
          s_axi_awready <= !rst_core_host && !have_address && !s_axi_awready && s_axi_awvalid;
          s_axi_wready  <= !rst_core_host && !have_data && !s_axi_wready && s_axi_wvalid;
          if (have_address && have_data) begin
            if (rst_core_host || reset_seen) begin
              state        <= REPLY;
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= SLVERR;
            end else begin
              state   <= WAIT;
              request <= 1'b1;
            end
          end
        end

        READ: begin
          s_axi_arready   <= 1'b0;
          request_address <= s_axi_araddr[15:2];
          if (rst_core_host) begin
            state        <= REPLY;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= SLVERR;
            s_axi_rdata  <= 32'd0;
          end else begin
            state   <= WAIT;
            request <= 1'b1;
          end
        end

        WAIT: begin
          if (response || core_reset_applied) begin
            state        <= REPLY;
            request      <= 1'b0;
            s_axi_bvalid <= request_write;
            s_axi_rvalid <= !request_write;
            if (!response || response_error) begin
              s_axi_bresp <= SLVERR;
              s_axi_rresp <= SLVERR;
              s_axi_rdata <= 32'd0;
            end else begin
              s_axi_bresp <= OKAY;
              s_axi_rresp <= OKAY;
              s_axi_rdata <= response_data;
            end
          end
        end

        default: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            state        <= IDLE;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
