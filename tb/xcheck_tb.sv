// ============================================================================
// xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime HIGH_NS           = 4.347;
  localparam realtime LOW_NS            = 4.348;
  localparam int      CORE_RESET_CYCLES = 8;
  localparam int      HOST_RESET_CYCLES = 6;
  localparam int      IDLE_CYCLES       = 400;
  localparam int      SYMBOLS           = 12;
  localparam int      DRAIN_LIMIT       = 400;
  localparam int      AXI_LIMIT         = 200;
  localparam int      WATCHDOG_CYCLES   = 20000;

  localparam logic [15:0] REG_ID        = 16'h0000;
  localparam logic [15:0] REG_CTRL      = 16'h0004;
  localparam logic [15:0] REG_STATUS    = 16'h000C;
  localparam logic [15:0] REG_MU        = 16'h0010;
  localparam logic [15:0] REG_SYM_COUNT = 16'h001C;
  localparam logic [15:0] ACTIVE_TAP0   = 16'h0200;
  localparam logic [15:0] GAIN_ENTRY    = 16'h1404;
  localparam logic [15:0] FB_WORD       = 16'h3008;
  localparam logic [15:0] UNMAPPED      = 16'h4000;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_axi toggles in the same step as the rising edge of clk, as the
  // divider in the chip does.
  logic clk     = 1'b0;
  logic clk_axi = 1'b0;

  initial begin
    forever begin
      #LOW_NS;
      clk     = 1'b1;
      clk_axi = !clk_axi;
      #HIGH_NS;
      clk     = 1'b0;
    end
  end

  longint edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n         = 1'b0;
  logic        rst_axi_n     = 1'b0;
  logic        sym_valid     = 1'b0;
  logic [3:0]  sym_data      = 4'h0;
  wire         sym_ready;
  wire         dac_valid;
  wire  [15:0] dac_i;
  wire  [15:0] dac_q;
  logic        dac_ready     = 1'b0;
  logic        fb_valid      = 1'b0;
  logic [13:0] fb_i          = 14'h0;
  logic [13:0] fb_q          = 14'h0;
  logic [15:0] s_axi_awaddr  = 16'h0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata   = 32'h0;
  logic [3:0]  s_axi_wstrb   = 4'h0;
  logic        s_axi_wvalid  = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [15:0] s_axi_araddr  = 16'h0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [7:0]  scan_in       = 8'h0;
  wire  [7:0]  scan_out;
  logic        bist_en       = 1'b0;
  logic [3:0]  bist_select   = 4'h0;
  logic        bist_men      = 1'b0;
  logic        bist_wen      = 1'b0;
  logic        bist_ren      = 1'b0;
  logic [8:0]  bist_addr     = 9'h0;
  logic [31:0] bist_din      = 32'h0;
  logic [31:0] bist_bm       = 32'h0;
  wire  [31:0] bist_dout;

  mersing_exc dut (
    .clk           (clk),
    .clk_axi       (clk_axi),
    .rst_n         (rst_n),
    .rst_axi_n     (rst_axi_n),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .sym_ready     (sym_ready),
    .dac_valid     (dac_valid),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_ready     (dac_ready),
    .fb_valid      (fb_valid),
    .fb_i          (fb_i),
    .fb_q          (fb_q),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_en       (bist_en),
    .bist_select   (bist_select),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_dout     (bist_dout)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Bits 0 and 1 are on clk, the rest on clk_axi. dac_i, dac_q, s_axi_rdata,
  // bist_dout and scan_out are data and are not judged here.
  localparam int CONTROLS  = 11;
  localparam int CORE_BITS = 2;

  wire [CONTROLS-1:0] control = {s_axi_rresp, s_axi_rvalid, s_axi_arready, s_axi_bresp,
                                 s_axi_bvalid, s_axi_wready, s_axi_awready, dac_valid, sym_ready};

  string control_name [CONTROLS] = '{"sym_ready", "dac_valid", "s_axi_awready", "s_axi_wready",
                                     "s_axi_bvalid", "s_axi_bresp[0]", "s_axi_bresp[1]",
                                     "s_axi_arready", "s_axi_rvalid", "s_axi_rresp[0]",
                                     "s_axi_rresp[1]"};

  bit      core_judged  = 1'b0;
  bit      host_judged  = 1'b0;
  int      unknown      = 0;
  int      judged       = 0;
  bit      offender     = 1'b0;
  string   first_name   = "";
  realtime first_time   = 0.0;
  longint  first_edge   = 0;
  bit      seen_unknown [CONTROLS];

  // Outputs are read as the rising edge of clk samples them, before this
  // edge's updates.
  always @(posedge clk) begin
    for (int b = 0; b < CONTROLS; b++) begin
      if (b < CORE_BITS ? core_judged : host_judged) begin
        judged++;
        if (control[b] !== 1'b0 && control[b] !== 1'b1) begin
          unknown++;
          seen_unknown[b] = 1'b1;
          if (!offender) begin
            offender   = 1'b1;
            first_name = control_name[b];
            first_time = $realtime;
            first_edge = edges + 1;
            $display("xcheck: first unknown control output %s = %b at %0.3f ns (clk edge %0d)",
                     first_name, control[b], first_time, first_edge);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Host port
  // ==========================================================================

  int axi_reads   = 0;
  int axi_writes  = 0;
  int axi_errors  = 0;
  int axi_stalled = 0;

  logic [31:0] read_data = 32'h0;

  task automatic axi_read(input logic [15:0] address);
    int waited;
    bit taken;
    @(negedge clk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    waited = 0;
    taken  = 1'b0;
    forever begin
      @(posedge clk_axi);
      if (s_axi_arready === 1'b1) begin
        taken = 1'b1;
      end
      if (s_axi_rvalid === 1'b1) begin
        read_data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00) begin
          axi_errors++;
        end
        break;
      end
      waited++;
      if (waited > AXI_LIMIT) begin
        axi_stalled++;
        $display("xcheck: read of %h got no response in %0d clk_axi cycles", address, AXI_LIMIT);
        break;
      end
      @(negedge clk);
      if (taken) begin
        s_axi_arvalid = 1'b0;
      end
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    axi_reads++;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    bit address_taken;
    bit data_taken;
    @(negedge clk);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    waited        = 0;
    address_taken = 1'b0;
    data_taken    = 1'b0;
    forever begin
      @(posedge clk_axi);
      if (s_axi_awready === 1'b1) begin
        address_taken = 1'b1;
      end
      if (s_axi_wready === 1'b1) begin
        data_taken = 1'b1;
      end
      if (s_axi_bvalid === 1'b1) begin
        if (s_axi_bresp !== 2'b00) begin
          axi_errors++;
        end
        break;
      end
      waited++;
      if (waited > AXI_LIMIT) begin
        axi_stalled++;
        $display("xcheck: write to %h got no response in %0d clk_axi cycles", address, AXI_LIMIT);
        break;
      end
      @(negedge clk);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    axi_writes++;
  endtask

  // ==========================================================================
  // Symbols and DAC
  // ==========================================================================

  int symbols_sent = 0;
  int samples_seen = 0;

  task automatic send_symbols(input int count);
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      sym_valid = 1'b1;
      sym_data  = 4'(k * 5 + 1);
      do begin
        @(posedge clk);
      end while (sym_ready !== 1'b1);
      symbols_sent++;
    end
    @(negedge clk);
    sym_valid = 1'b0;
    sym_data  = 4'h0;
  endtask

  // dac_ready falls every seventh cycle, so the output buffer also holds
  // samples.
  always @(negedge clk) begin
    if (rst_n) begin
      dac_ready <= edges % 7 != 0;
    end
  end

  always @(posedge clk) begin
    if (dac_valid === 1'b1 && dac_ready) begin
      samples_seen++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  bit          done         = 1'b0;
  logic [31:0] identity     = 32'h0;
  logic [31:0] symbol_count = 32'h0;
  realtime     core_release = 0.0;
  realtime     host_release = 0.0;

  initial begin
    // Both resets are low from time zero for their minimum lengths. Each
    // domain's outputs are judged from the first clk edge after its port
    // rises.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n        = 1'b1;
        core_judged  = 1'b1;
        core_release = $realtime;
      end
      begin
        repeat (HOST_RESET_CYCLES) @(posedge clk_axi);
        @(negedge clk);
        rst_axi_n    = 1'b1;
        host_judged  = 1'b1;
        host_release = $realtime;
      end
    join
    $display("xcheck: rst_n released at %0.3f ns, rst_axi_n at %0.3f ns", core_release, host_release);

    repeat (IDLE_CYCLES) @(posedge clk);

    // registers, an unmapped address, one write, and reads that reach
    // memories never written
    axi_read(REG_ID);
    identity = read_data;
    axi_read(REG_STATUS);
    axi_read(REG_MU);
    axi_read(ACTIVE_TAP0);
    axi_write(REG_CTRL, 32'h0000_0000);
    axi_read(REG_CTRL);
    axi_read(GAIN_ENTRY);
    axi_read(FB_WORD);
    axi_read(UNMAPPED);

    send_symbols(SYMBOLS);
    for (int wait_cycles = 0; wait_cycles < DRAIN_LIMIT && samples_seen < 3 * SYMBOLS; wait_cycles++) begin
      @(posedge clk);
    end

    axi_read(REG_SYM_COUNT);
    symbol_count = read_data;
    axi_read(REG_STATUS);
    repeat (IDLE_CYCLES) @(posedge clk);
    done = 1'b1;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    wait (done || edges >= WATCHDOG_CYCLES);
    @(negedge clk);
    $display("xcheck: %0d clk edges, %0d output bits judged, %0d unknown", edges, judged, unknown);
    for (int b = 0; b < CONTROLS; b++) begin
      if (seen_unknown[b]) begin
        $display("xcheck: %s was unknown after reset", control_name[b]);
      end
    end
    $display("xcheck: %0d AXI reads, %0d writes, %0d answered SLVERR, %0d without response",
             axi_reads, axi_writes, axi_errors, axi_stalled);
    $display("xcheck: %0d symbols accepted, %0d DAC samples taken", symbols_sent, samples_seen);
    $display("xcheck: ID reads %h, SYM_COUNT reads %h", identity, symbol_count);

    // The traffic must have run as intended, or a clean result means
    // little. Only the unmapped read is answered with SLVERR.
    if (!done) begin
      $display("xcheck: watchdog after %0d clk edges", WATCHDOG_CYCLES);
      $display("xcheck: fail");
    end else if (unknown > 0 || axi_stalled > 0 || axi_errors != 1 || samples_seen != 3 * SYMBOLS
                 || identity[31:8] !== 24'h4D5802 || symbol_count !== SYMBOLS) begin
      $display("xcheck: fail");
    end else begin
      $display("xcheck: pass");
    end
    $finish;
  end

endmodule
