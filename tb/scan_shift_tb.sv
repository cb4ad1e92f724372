// ============================================================================
// scan_shift_tb.sv
// Scan shift testbench for the gate netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int RUN_BITS   = 16;
  localparam int MARGIN     = 32;
  localparam int MAX_SHIFTS = 8192;
  localparam int SHOWN      = 4;

  // 25 MHz test clock
  localparam realtime HALF_PERIOD = 20.0;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk = 1'b0;
  logic        clk_axi = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         sym_ready;
  wire         dac_valid;
  wire  [15:0] dac_i;
  wire  [15:0] dac_q;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire  [31:0] bist_dout;

  mersing_exc dut (
    .clk           (clk),
    .clk_axi       (clk_axi),
    .rst_n         (1'b1),
    .rst_axi_n     (1'b1),
    .sym_valid     (1'b0),
    .sym_data      (4'd0),
    .sym_ready     (sym_ready),
    .dac_valid     (dac_valid),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_ready     (1'b0),
    .fb_valid      (1'b0),
    .fb_i          (14'd0),
    .fb_q          (14'd0),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_en       (1'b0),
    .bist_select   (4'd0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (9'd0),
    .bist_din      (32'd0),
    .bist_bm       (32'd0),
    .bist_dout     (bist_dout)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================
  int    length [CHAINS];
  int    on_axi [CHAINS];
  int    in_bit [CHAINS];
  int    out_bit [CHAINS];
  bit    half_rate;
  string mode;
  int    cycles;
  bit    ready = 1'b0;

  function automatic int setting(string name, int chain);
    int value;
    if (!$value$plusargs($sformatf("%s%0d=%%d", name, chain), value)) begin
      $display("SHIFT ERROR  +%s%0d is missing", name, chain);
      $finish;
    end
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("mode=%s", mode) || !(mode == "full" || mode == "half")) begin
      $display("SHIFT ERROR  +mode=full or +mode=half is missing");
      $finish;
    end
    half_rate = (mode == "half");

    // Chain settings from the chain table
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]  = setting("length", chain);
      on_axi[chain]  = setting("axi", chain);
      in_bit[chain]  = setting("in", chain);
      out_bit[chain] = setting("out", chain);
      if (length[chain] < 1 || in_bit[chain] < 0 || in_bit[chain] > 7 || out_bit[chain] < 0 || out_bit[chain] > 7) begin
        $display("SHIFT ERROR  chain %0d: length %0d, scan_in[%0d] or scan_out[%0d] is out of range",
                 chain, length[chain], in_bit[chain], out_bit[chain]);
        $finish;
      end
    end

    // The run is as long as the longest chain needs for its own pattern,
    // counting clk_axi chains at half rate in both modes.
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if ((on_axi[chain] ? 2 : 1) * (2 * length[chain] + RUN_BITS + MARGIN) > cycles)
        cycles = (on_axi[chain] ? 2 : 1) * (2 * length[chain] + RUN_BITS + MARGIN);
    if (cycles > MAX_SHIFTS) begin
      $display("SHIFT ERROR  %0d cycles exceed the bench's %0d", cycles, MAX_SHIFTS);
      $finish;
    end
    ready = 1'b1;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_axi rises with every clk edge at full rate and with every second one
  // at half rate, so its rising edges stay aligned with those of clk.
  int  cycle = 0;
  bit  done = 1'b0;

  initial begin
    wait (ready);
    #(HALF_PERIOD);
    for (cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      clk_axi = half_rate ? (cycle % 2 == 0) : 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      if (!half_rate)
        clk_axi = 1'b0;
      #(HALF_PERIOD);
    end
    #(HALF_PERIOD);
    done = 1'b1;
  end

  // ==========================================================================
  // Chains
  // ==========================================================================
  // Each chain gets four 0011 runs and then an LFSR sequence. Every bit is
  // driven and strobed at the falling edge of the chain's own clock, and is
  // expected at the chain's scan_out bit exactly its length of shifts later.
  int shifts  [CHAINS];
  int checked [CHAINS];
  int errors  [CHAINS];
  int first   [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : lane
    wire    shift_clock = on_axi[chain] ? clk_axi : clk;
    logic   sent [MAX_SHIFTS];
    logic   [15:0] lfsr;
    logic   expected;
    int     count;

    function automatic logic next_bit(int index);
      if (index < RUN_BITS)
        return index % 4 >= 2;
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      return lfsr[0];
    endfunction

    initial begin
      lfsr = 16'hACE1 + chain;
      count = 0;
      shifts[chain] = 0;
      checked[chain] = 0;
      errors[chain] = 0;
      wait (ready);
      sent[0] = next_bit(0);
      scan_in[in_bit[chain]] = sent[0];
      forever begin
        @(negedge shift_clock);
        count = count + 1;
        shifts[chain] = count;
        if (count >= length[chain]) begin
          expected = sent[count - length[chain]];
          checked[chain] = checked[chain] + 1;
          if (scan_out[out_bit[chain]] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] == 1)
              first[chain] = count - length[chain];
            if (errors[chain] <= SHOWN)
              $display("mismatch  chain %0d  bit %0d at shift %0d: scan_out[%0d] %b, expected %b",
                       chain, count - length[chain], count, out_bit[chain], scan_out[out_bit[chain]], expected);
          end
        end
        if (count < MAX_SHIFTS) begin
          sent[count] = next_bit(count);
          scan_in[in_bit[chain]] = sent[count];
        end
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================
  initial begin
    int    failed;
    int    needed;
    bit    pass;
    string clock;
    string verdict;

    wait (done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      needed = length[chain] + RUN_BITS + MARGIN;
      pass = errors[chain] == 0 && checked[chain] >= needed;
      if (!pass)
        failed++;
      clock = on_axi[chain] ? "clk_axi" : "clk    ";
      if (errors[chain] > 0)
        verdict = $sformatf("FAIL from bit %0d", first[chain]);
      else
        verdict = pass ? "PASS" : "FAIL";
      $display("chain %0d  %s  %s  scan_in[%0d] to scan_out[%0d]  length %4d  shifts %4d  checked %4d of %4d  errors %0d  %s",
               chain, clock, mode, in_bit[chain], out_bit[chain], length[chain], shifts[chain], checked[chain],
               needed, errors[chain], verdict);
    end
    $display("SHIFT %s  %s  %0d cycles of clk", failed ? "FAIL" : "PASS", mode, cycles);
    $finish;
  end

endmodule
