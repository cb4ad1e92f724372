// ============================================================================
// mersing_exc_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module mersing_exc_tb;

// ============================================================================
// Sizes, addresses and fields
// ============================================================================

localparam int MAX_SYMBOLS   = 4096;
localparam int MAX_SAMPLES   = 3 * MAX_SYMBOLS;
localparam int MAX_TAPS      = 12;
localparam int CAPTURE_WORDS = 1024;
localparam int GAIN_WORDS    = 1024;

localparam logic [15:0] REG_ID         = 16'h0000;
localparam logic [15:0] REG_CTRL       = 16'h0004;
localparam logic [15:0] REG_CMD        = 16'h0008;
localparam logic [15:0] REG_STATUS     = 16'h000C;
localparam logic [15:0] REG_MU         = 16'h0010;
localparam logic [15:0] REG_NORM_GAIN  = 16'h0014;
localparam logic [15:0] REG_LOOP_DELAY = 16'h0018;
localparam logic [15:0] REG_SYM_COUNT  = 16'h001C;
localparam logic [15:0] SHADOW_TAPS    = 16'h0100;
localparam logic [15:0] ACTIVE_TAPS    = 16'h0200;
localparam logic [15:0] GAIN_TABLES    = 16'h1000;
localparam logic [15:0] REF_CAPTURE    = 16'h2000;
localparam logic [15:0] FB_CAPTURE     = 16'h3000;

localparam logic [31:0] CTRL_DPD_EN     = 32'h0000_0001;
localparam logic [31:0] CTRL_ADAPT_EN   = 32'h0000_0002;
localparam logic [31:0] CTRL_TRIG_SEG   = 32'h0000_0004;
localparam logic [31:0] CMD_COMMIT      = 32'h0000_0001;
localparam logic [31:0] CMD_CAPTURE     = 32'h0000_0002;
localparam logic [31:0] CMD_ADAPT       = 32'h0000_0004;
localparam logic [31:0] CMD_CLEAR_START = 32'h0000_0020;
localparam logic [31:0] CMD_CLEAR_LATE  = 32'h0000_0040;
localparam logic [31:0] CMD_CLEAR_EMPTY = 32'h0000_0080;
localparam logic [31:0] CMD_CLEAR_ALL   = 32'h0000_00E0;
localparam logic [31:0] ST_CAPTURE_BUSY = 32'h0000_0001;
localparam logic [31:0] ST_LMS_BUSY     = 32'h0000_0002;
localparam logic [31:0] ST_ADAPT_ACTIVE = 32'h0000_0004;
localparam logic [31:0] ST_CAPTURE_DONE = 32'h0000_0008;
localparam logic [31:0] ST_DP_BUSY      = 32'h0000_0010;
localparam logic [31:0] ST_STREAM_START = 32'h0000_0020;
localparam logic [31:0] ST_OUT_LATE     = 32'h0000_0040;
localparam logic [31:0] ST_OUT_EMPTY    = 32'h0000_0080;
localparam logic [31:0] ST_FLAGS        = 32'h0000_00E0;
localparam logic [31:0] ST_BLOCKS       = 32'hFFFF_0000;

localparam logic [31:0] ID_PREFIX       = 32'h4D58_0200;
localparam logic [31:0] RESET_MU        = 32'h0000_0008;
localparam logic [31:0] RESET_NORM_GAIN = 32'h0000_4000;
localparam logic [31:0] UNITY_TAP       = 32'h0000_4000;

localparam logic [1:0] OKAY   = 2'b00;
localparam logic [1:0] SLVERR = 2'b10;

localparam int FIRST_LATENCY = 24;
localparam int MIN_LATENCY   = 20;
localparam int MAX_LATENCY   = 22;

localparam int BIST_READ_CYCLES = 4;
localparam int PACED_MARGIN     = 1;

localparam int CORE_RESET_CYCLES = 8;
localparam int HOST_RESET_CYCLES = 6;

// AXI outputs are judged from the fourth clk_axi edge after rst_axi_n
// falls: two synchronizer stages, then the clear.
localparam int RESET_SETTLE_EDGES = 3;

// The core is cleared just after assertion edge 6 and released just after
// release edge 6 (clk edges counted from the first that samples rst_n low,
// or high, as edge 1).
localparam int CORE_RESET_EDGES = 6;

localparam int PROGRESS_LIMIT = 40;
localparam int AXI_TIMEOUT    = 2000;

localparam logic [31:0] LFSR_SEED = 32'hACE1_2468;
localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

// ============================================================================
// Clocks
// ============================================================================

real    period_ns = 8.695;
longint period_ps = 8695;
logic   clk       = 1'b0;
logic   clk_axi   = 1'b0;

function automatic void read_period();
  if (!$value$plusargs("period_ns=%f", period_ns))
    period_ns = 8.695;
  period_ps = longint'(period_ns * 1000.0 + 0.5);
endfunction

// clk_axi is clk divided by two, toggled in the same step as the rising
// edge of clk so that both clocks' flip-flops sample before either updates.
initial begin : clocks
  longint high_ps;
  read_period();
  high_ps = period_ps / 2;
  forever begin
    #((period_ps - high_ps) / 1000.0);
    clk = 1'b1;
    clk_axi = ~clk_axi;
    #(high_ps / 1000.0);
    clk = 1'b0;
  end
end

longint cycle = 0;

always @(posedge clk)
  cycle <= cycle + 1;

// ============================================================================
// Design under test
// ============================================================================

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

// ============================================================================
// Core reset timing
// ============================================================================

// Edges are numbered by the cycle that they end. The core is in reset at
// edge e exactly when rst_n was sampled low at edge e - 6, so one sample of
// rst_n per edge gives the state at every later edge.
localparam int EDGE_HISTORY = 1024;

localparam int CORE_ACTIVE   = 0;
localparam int CORE_IN_RESET = 1;
localparam int CORE_UNKNOWN  = 2;

bit     rst_low_at [EDGE_HISTORY];
int     rst_run_at [EDGE_HISTORY];
longint first_edge = -1;

always @(posedge clk) begin : core_reset_edges
  int here;
  int previous;
  here     = int'(cycle % EDGE_HISTORY);
  previous = int'((cycle + EDGE_HISTORY - 1) % EDGE_HISTORY);
  if (first_edge < 0)
    first_edge = cycle;
  rst_run_at[here] = (cycle > first_edge && rst_low_at[previous] == !rst_n) ? rst_run_at[previous] + 1 : 1;
  rst_low_at[here] = !rst_n;
end

// Edges before the first six have no known state and are not judged.
function automatic int core_state(longint at_edge);
  if (first_edge < 0 || at_edge - CORE_RESET_EDGES < first_edge || at_edge > cycle)
    return CORE_UNKNOWN;
  return rst_low_at[(at_edge - CORE_RESET_EDGES) % EDGE_HISTORY] ? CORE_IN_RESET : CORE_ACTIVE;
endfunction

// The edge as counted from the last rst_n change before it. The current
// edge's own sample may not be stored yet, so it is rebuilt from the port.
function automatic string edge_name(longint at_edge);
  bit low;
  int run;
  int previous;
  if (first_edge < 0 || at_edge <= first_edge || at_edge > cycle || cycle - at_edge >= EDGE_HISTORY - 1)
    return $sformatf("edge %0d", at_edge);
  previous = int'((at_edge - 1) % EDGE_HISTORY);
  if (at_edge == cycle) begin
    low = !rst_n;
    run = (rst_low_at[previous] == low) ? rst_run_at[previous] + 1 : 1;
  end else begin
    low = rst_low_at[at_edge % EDGE_HISTORY];
    run = rst_run_at[at_edge % EDGE_HISTORY];
  end
  if (low)
    return $sformatf("assertion edge %0d (cycle %0d)", run, at_edge);
  return $sformatf("release edge %0d (cycle %0d)", run, at_edge);
endfunction

// ============================================================================
// Verdict
// ============================================================================

string       test_name       = "";
int unsigned seed            = 1;
int unsigned seed_state      = 1;
int          errors          = 0;
longint      watchdog_cycles = 0;
bit          aborted         = 1'b0;
bit          run_ended       = 1'b0;

// Failures are queued and printed by one reporter process, which keeps
// the code behind every call small once Verilator inlines the tasks.
string       failure_text  [$];
string       failure_kind  [$];
longint      failure_cycle [$];
realtime     failure_time  [$];
string       kind_names    [$];
int          kind_totals   [$];
int          reported      = 0;

function automatic void fail(string text, string kind = "");
  failure_text.push_back(text);
  failure_kind.push_back(kind);
  failure_cycle.push_back(cycle);
  failure_time.push_back($realtime);
  errors++;
endfunction

function automatic void note(string text);
  $display("note: %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
endfunction

// Icarus 13 finds any expression but a plain variable unknown in
// $isunknown, so the bits are reduced with XOR and compared with X instead.
function automatic bit unknown(logic [63:0] value);
  return (^value) === 1'bx;
endfunction

// Failures of one kind are printed up to three times, and those of no kind
// up to the 200th failure.
function automatic int count_kind(string kind);
  foreach (kind_names[k])
    if (kind_names[k] == kind) begin
      kind_totals[k]++;
      return kind_totals[k];
    end
  kind_names.push_back(kind);
  kind_totals.push_back(1);
  return 1;
endfunction

function automatic void print_failures();
  string kind;
  int    seen;
  while (reported < errors) begin
    kind = failure_kind[reported];
    seen = (kind == "") ? 0 : count_kind(kind);
    if (seen == 4)
      $display("BENCH FAIL: further failures of kind '%s' are counted only", kind);
    else if ((seen < 4 && (kind != "" || reported < 200)) || kind == "abort")
      $display("BENCH FAIL: %0.1f ns, cycle %0d: %s", failure_time[reported], failure_cycle[reported],
               failure_text[reported]);
    reported++;
  end
endfunction

// The verdict is given once. Its caller then blocks for good, so that no
// simulator that acts on $finish only at a suspension point can loop here.
bit verdict_given = 1'b0;

function automatic void finish_run();
  if (verdict_given)
    return;
  verdict_given = 1'b1;
  print_failures();
  $display("run %s: %0d cycles, %0d failures", test_name, cycle, errors);
  if (errors == 0) begin
    $display("BENCH PASS");
    $finish;
  end else begin
    $display("BENCH FAIL");
    $error("%0d failures in run %s", errors, test_name);
    $finish;
  end
endfunction

// The calling process stops here for good and the reporter ends the run.
task automatic abort_run(input string text);
  fail({text, "; the run cannot go on"}, "abort");
  aborted = 1'b1;
  wait (1'b0);
endtask

initial begin : reporter
  forever begin
    wait (reported != errors || aborted || run_ended);
    print_failures();
    if (aborted || run_ended) begin
      finish_run();
      wait (1'b0);
    end
  end
end

always @(posedge clk)
  if (watchdog_cycles != 0 && cycle >= watchdog_cycles && !aborted) begin
    fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
    aborted = 1'b1;
  end

// ============================================================================
// Case data
// ============================================================================

string       case_name = "";
logic [32:0] config_mem     [8];
logic [4:0]  symbol_mem     [MAX_SYMBOLS];
logic [32:0] tap_mem        [MAX_TAPS];
logic [32:0] gain_mem       [GAIN_WORDS];
logic [32:0] dac_mem        [MAX_SAMPLES];
logic [32:0] ref_mem        [CAPTURE_WORDS];
logic [32:0] fb_mem         [CAPTURE_WORDS];
logic [32:0] gain_after_mem [GAIN_WORDS];

logic [31:0] cfg_ctrl      = 0;
logic [31:0] cfg_mu        = 0;
logic [31:0] cfg_norm      = 0;
logic [31:0] cfg_delay     = 0;
int          cfg_symbols   = 0;
int          cfg_mark      = 0;
int          cfg_taps      = 0;
int          cfg_fixed     = 0;
int          fixed_samples = 0;
int          design_taps   = 0;

function automatic bit file_exists(string path);
  int fd;
  fd = $fopen(path, "r");
  if (fd == 0)
    return 1'b0;
  $fclose(fd);
  return 1'b1;
endfunction

// Every entry starts with its top bit set, so that a short file leaves
// marked entries behind and a long one fills the entry past the count.
`define LOAD_HEX(memory, name_in_folder, count) \
  begin \
    string path_``memory; \
    path_``memory = {folder, name_in_folder}; \
    foreach (memory[i]) memory[i] = '1; \
    if (!file_exists(path_``memory)) \
      abort_run({"missing case file ", path_``memory}); \
    $readmemh(path_``memory, memory); \
    for (int i = 0; i < (count); i++) \
      if (memory[i][$bits(memory[0]) - 1]) \
        abort_run($sformatf("%s holds fewer than %0d entries", path_``memory, count)); \
    if ((count) < $size(memory) && !memory[count][$bits(memory[0]) - 1]) \
      abort_run($sformatf("%s holds more than %0d entries", path_``memory, count)); \
  end

task automatic read_case(input string name, input bit with_update);
  string folder;
  folder = {"tests/cases/", name, "/"};
  case_name = name;

  `LOAD_HEX(config_mem, "config.hex", 8)
  cfg_ctrl    = config_mem[0][31:0];
  cfg_mu      = config_mem[1][31:0];
  cfg_norm    = config_mem[2][31:0];
  cfg_delay   = config_mem[3][31:0];
  cfg_symbols = int'(config_mem[4][31:0]);
  cfg_mark    = int'(config_mem[5][31:0]);
  cfg_taps    = int'(config_mem[6][31:0]);
  cfg_fixed   = int'(config_mem[7][31:0]);
  if (cfg_symbols < 1 || cfg_symbols > MAX_SYMBOLS)
    abort_run($sformatf("case %s has %0d symbols, the bench holds 1 to %0d", name, cfg_symbols, MAX_SYMBOLS));
  if (cfg_taps < 4 || cfg_taps > MAX_TAPS)
    abort_run($sformatf("case %s gives EQ_TAPS = %0d", name, cfg_taps));

  `LOAD_HEX(symbol_mem, "symbols.hex", cfg_symbols)
  `LOAD_HEX(tap_mem, "taps.hex", cfg_taps)
  `LOAD_HEX(gain_mem, "gain.hex", GAIN_WORDS)
  `LOAD_HEX(dac_mem, "dac.hex", 3 * cfg_symbols)
  if (with_update) begin
    `LOAD_HEX(ref_mem, "ref.hex", CAPTURE_WORDS)
    `LOAD_HEX(fb_mem, "fb.hex", CAPTURE_WORDS)
    `LOAD_HEX(gain_after_mem, "gain_after.hex", GAIN_WORDS)
  end

  fixed_samples = (cfg_fixed == 0) ? 3 * cfg_symbols : cfg_fixed;
  $display("case %s: %0d symbols, CTRL %h, MU %0d, NORM_GAIN %h, LOOP_DELAY %0d, EQ_TAPS %0d, %0d fixed samples",
           name, cfg_symbols, cfg_ctrl, cfg_mu, cfg_norm, cfg_delay, cfg_taps, fixed_samples);
endtask

string load_name     = "";
bit    load_update   = 1'b0;
int    loads_posted  = 0;
int    loads_served  = 0;

initial begin : case_loader
  forever begin
    wait (loads_served != loads_posted);
    read_case(load_name, load_update);
    loads_served = loads_posted;
  end
end

task automatic load_case(input string name, input bit with_update);
  load_name   = name;
  load_update = with_update;
  loads_posted++;
  wait (loads_served == loads_posted);
endtask

function automatic bit case_taps_are_reset_values();
  for (int t = 0; t < cfg_taps; t++)
    if (tap_mem[t][31:0] != ((t == 0) ? UNITY_TAP : 32'h0))
      return 1'b0;
  return 1'b1;
endfunction

function automatic int next_segment_start(int from);
  for (int k = from; k < cfg_symbols; k++)
    if (symbol_mem[k][3])
      return k;
  return -1;
endfunction

// ============================================================================
// Symbol source, DAC model and output monitor
// ============================================================================

localparam int SYM_OFF    = 0;
localparam int SYM_FULL   = 1;
localparam int SYM_RATE   = 2;
localparam int SYM_RANDOM = 3;
localparam int SYM_TIMED  = 4;

localparam int DAC_HIGH   = 0;
localparam int DAC_LOW    = 1;
localparam int DAC_PACED  = 2;
localparam int DAC_RANDOM = 3;
localparam int DAC_GAPPED = 4;
localparam int DAC_THIRD  = 5;
localparam int DAC_TIMED  = 6;

// source
int sym_mode        = SYM_OFF;
int sym_next        = 0;
int sym_stop        = 0;
int sym_rate_acc    = 0;
int sym_credit      = 0;
int sym_gap         = 0;
int sym_gap_percent = 0;
int sym_gap_max     = 0;
bit sym_resume      = 1'b0;

// DAC
int dac_mode = DAC_HIGH;
int dac_acc  = 0;
int dac_step   = 3229;
int dac_period = 11500;
int dac_run  = 0;
int dac_hold = 0;
int dac_skip = 0;

// instants of the paced DAC, missed ones included
longint dac_instants = 0;

// A paced DAC that takes a new phase makes no ask within DAC_SETTLE cycles
// of its last one, so that the lead count of the delay events falls back to
// zero. A jump of the phase would otherwise count as asks ahead of its rate.
localparam int DAC_SETTLE = 5;

longint dac_ask_last = -DAC_SETTLE;
bit     dac_settle   = 1'b0;

// A fast stretch of the paced DAC starts at its first instant from
// fast_from and asks every fast_period (in 1/1000 cycle), while the instants
// go on counting. With fast_asks at 0 it stops at the first ask that makes
// the asks one more than the instants since the start and whose next
// instant is four cycles later. That ask falls on an instant, so no
// handshakes at the end of the stretch lie closer than its period, and only
// the count over the whole stretch shows the extra sample.
longint fast_from     = -1;
int     fast_period   = 3000;
int     fast_asks     = 0;
bit     fast_on       = 1'b0;
int     fast_acc      = 0;
int     fast_count    = 0;
int     fast_instants = 0;
longint fast_first    = -1;
longint fast_last     = -1;

// A timed stream offers symbol k from cycle ceil(k * timed_symbol_period -
// timed_symbol_phase) and the DAC's instant j falls in cycle ceil(timed_phase
// + j * timed_period), both counted from timed_origin. A drift replaces the
// instants after timed_drift_after and before timed_drift_resume by
// timed_drift_asks asks, ask m in cycle ceil(timed_drift_start + m *
// timed_drift_period). A drift ahead makes one ask more than the instants
// that it replaces, and a slow one makes one ask fewer.
longint timed_origin        = -1;
int     timed_first         = 0;
real    timed_symbol_period = 1.0;
real    timed_symbol_phase  = 0.0;
real    timed_period        = 1.0;
real    timed_phase         = 0.0;
int     timed_drift_after   = -1;
int     timed_drift_asks    = 0;
int     timed_drift_resume  = 0;
real    timed_drift_start   = 0.0;
real    timed_drift_period  = 1.0;
int     timed_instant       = 0;
int     timed_ask           = 1;

function automatic longint timed_symbol_at(int k);
  return timed_origin + longint'($ceil(k * timed_symbol_period - timed_symbol_phase));
endfunction

function automatic longint timed_instant_at(int j);
  return timed_origin + longint'($ceil(timed_phase + j * timed_period));
endfunction

function automatic longint timed_ask_at(int m);
  return timed_origin + longint'($ceil(timed_drift_start + m * timed_drift_period));
endfunction

// bookkeeping since the last core reset
int          accepted  = 0;
int          delivered = 0;
longint      symbol_cycle [MAX_SYMBOLS];
bit          symbol_first [MAX_SYMBOLS];
longint      sample_cycle [MAX_SAMPLES];
logic [31:0] sample_word  [MAX_SAMPLES];
int          streams   = 0;

// latency
bit check_latency   = 1'b0;
bit stream_clean    = 1'b0;
int latency_seen    = -1;
int latency_worst   = 0;
int latency_checked = 0;
int latency_phase [3];

// values
bit     check_values  = 1'b0;
longint tolerate_from = -1;
longint tolerate_to   = -1;
int     tolerated     = 0;

// handshake rules
bit          held_valid     = 1'b0;
logic [31:0] held_word      = 32'h0;
int          ready_idle     = 0;
int          ready_low_run  = 0;
int          accepted_in_stall = 0;

function automatic void restart_stream();
  accepted     = 0;
  delivered    = 0;
  latency_seen = -1;
  held_valid   = 1'b0;
  ready_idle   = 0;
  sym_next     = 0;
  sym_credit   = 0;
  sym_gap      = 0;
  stream_clean = 1'b0;
  for (int p = 0; p < 3; p++)
    latency_phase[p] = -1;
  if (!sym_resume)
    sym_mode = SYM_OFF;
endfunction

function automatic void accept_symbol();
  if (accepted >= MAX_SYMBOLS) begin
    fail("more symbols accepted than the bench can follow");
    return;
  end
  if (accepted != sym_next)
    fail($sformatf("symbol %0d accepted while the source offered symbol %0d", accepted, sym_next), "source");
  symbol_cycle[accepted] = cycle;
  symbol_first[accepted] = (delivered == 3 * accepted);
  if (ready_low_run >= 16 && delivered < 3 * accepted)
    accepted_in_stall++;
  if (symbol_first[accepted]) begin
    stream_clean = (dac_mode == DAC_HIGH);
    streams++;
  end
  accepted++;
  sym_next++;
  if (sym_mode == SYM_RATE) begin
    if (sym_credit > 0)
      sym_credit--;
    if ($urandom_range(99) < sym_gap_percent)
      sym_gap = $urandom_range(sym_gap_max, 1);
  end
endfunction

function automatic void judge_latency(int symbol);
  int latency;
  int phase;
  latency = int'(cycle - symbol_cycle[symbol]);
  if (!check_latency || !stream_clean)
    return;
  latency_checked++;
  if (latency > latency_worst)
    latency_worst = latency;
  if (symbol_first[symbol]) begin
    if (latency != FIRST_LATENCY)
      fail($sformatf("symbol %0d starts a stream and has latency %0d, expected %0d", symbol, latency, FIRST_LATENCY), "latency");
    return;
  end
  if (latency < MIN_LATENCY || latency > MAX_LATENCY)
    fail($sformatf("symbol %0d has latency %0d, expected %0d to %0d", symbol, latency, MIN_LATENCY, MAX_LATENCY), "latency");
  phase = int'(symbol_cycle[symbol] % 3);
  if (latency_phase[phase] < 0)
    latency_phase[phase] = latency;
  else if (latency_phase[phase] != latency)
    fail($sformatf("symbol %0d has latency %0d, an earlier symbol accepted in the same slot phase had %0d",
                   symbol, latency, latency_phase[phase]), "latency phase");
endfunction

function automatic logic [27:0] loop_sample(logic [31:0] word);
  int in_phase;
  int quadrature;
  in_phase   = (3 * int'($signed(word[15:0]))) >>> 4;
  quadrature = (3 * int'($signed(word[31:16]))) >>> 4;
  return {quadrature[13:0], in_phase[13:0]};
endfunction

function automatic logic [31:0] capture_word(logic [27:0] pair);
  return {{2{pair[27]}}, pair[27:14], {2{pair[13]}}, pair[13:0]};
endfunction

function automatic string show(logic [31:0] word);
  return $sformatf("(%0d, %0d)", $signed(word[15:0]), $signed(word[31:16]));
endfunction

// feedback
localparam int FB_OFF     = 0;
localparam int FB_LOOP    = 1;
localparam int FB_PATTERN = 2;

int          fb_mode         = FB_OFF;
int          loop_delay      = 9;
int          fb_phase        = 0;
int          fb_pattern_next = 0;
longint      fb_last_arrival = -100;
int          fb_late         = 0;
longint      fb_due       [$];
logic [27:0] fb_pending   [$];
int          fb_source    [$];
longint      fb_arrival   [$];
logic [31:0] fb_word_log  [$];
int          fb_sample    [$];
bit          fb_late_log  [$];

function automatic void record_sample(logic [31:0] word);
  int index;
  index = delivered;
  sample_cycle[index] = cycle;
  sample_word[index]  = word;
  if (check_values && index < fixed_samples && index < 3 * cfg_symbols && word !== dac_mem[index][31:0]) begin
    if (cycle >= tolerate_from && cycle <= tolerate_to)
      tolerated++;
    else
      fail($sformatf("DAC sample %0d of case %s: expected %s, seen %s",
                     index, case_name, show(dac_mem[index][31:0]), show(word)), "dac value");
  end
  if (fb_mode == FB_LOOP) begin
    fb_due.push_back(cycle + loop_delay);
    fb_pending.push_back(loop_sample(word));
    fb_source.push_back(index);
  end
  delivered++;
endfunction

function automatic void judge_output(bit handshake, logic [31:0] word);
  if (held_valid && (dac_valid !== 1'b1 || word !== held_word))
    fail($sformatf("DAC sample %0d withdrawn or changed before its handshake", delivered), "dac hold");
  if (dac_valid && delivered >= 3 * accepted)
    fail($sformatf("dac_valid high with no sample in flight (%0d symbols accepted, %0d samples delivered)",
                   accepted, delivered), "dac extra");
  if (dac_valid && delivered % 3 == 0 && delivered != latency_seen && delivered < 3 * accepted) begin
    latency_seen = delivered;
    judge_latency(delivered / 3);
  end
  if (!dac_ready && delivered < 3 * accepted)
    stream_clean = 1'b0;
  if (handshake && delivered < 3 * accepted)
    record_sample(word);
  if (dac_ready && !dac_valid && delivered < 3 * accepted)
    ready_idle++;
  else
    ready_idle = 0;
  if (ready_idle == PROGRESS_LIMIT)
    fail($sformatf("no DAC sample for %0d cycles with dac_ready high and %0d samples in flight",
                   PROGRESS_LIMIT, 3 * accepted - delivered), "progress");
  held_valid = dac_valid && !dac_ready;
  held_word  = word;
  ready_low_run = dac_ready ? 0 : ready_low_run + 1;
endfunction

task automatic drive_source(bit taken);
  bit offer;
  offer = 1'b0;
  case (sym_mode)
    SYM_FULL:
      offer = 1'b1;
    SYM_RATE: begin
      if (sym_gap > 0) begin
        sym_gap--;
        sym_rate_acc = 0;
        sym_credit   = 0;
      end else begin
        sym_rate_acc += 10762;
        if (sym_rate_acc >= 115000) begin
          sym_rate_acc -= 115000;
          if (sym_credit < 2)
            sym_credit++;
        end
      end
      offer = (sym_credit > 0);
    end
    SYM_RANDOM:
      offer = ($urandom_range(3) != 0);
    SYM_TIMED:
      offer = (timed_origin >= 0 && cycle + 1 >= timed_symbol_at(sym_next - timed_first));
    default:
      offer = 1'b0;
  endcase

  // an offered symbol stays until it is taken
  if (sym_valid && !taken && rst_n)
    offer = 1'b1;
  if (sym_next >= sym_stop || sym_next >= MAX_SYMBOLS)
    offer = 1'b0;

  sym_valid <= offer;
  sym_data  <= offer ? symbol_mem[sym_next][3:0] : 4'($urandom);
endtask

task automatic drive_dac(bit handshake);
  bit ready;
  bit instant;
  bit ask;
  int draw;
  ready = dac_ready;
  if (dac_ready)
    dac_ask_last = cycle;
  case (dac_mode)
    DAC_HIGH:
      ready = 1'b1;
    DAC_LOW:
      ready = 1'b0;
    DAC_PACED: begin
      // 32.29 MS/s against 115 MHz, or three times the symbol rate
      dac_acc += dac_step;
      ready   = 1'b0;
      instant = 1'b0;
      if (dac_acc >= dac_period) begin
        dac_acc -= dac_period;
        dac_instants++;
        instant = 1'b1;
        ready   = (dac_skip == 0);
        if (dac_skip > 0)
          dac_skip--;
        if (dac_settle && cycle + 1 - dac_ask_last < DAC_SETTLE)
          ready = 1'b0;
        else
          dac_settle = 1'b0;
      end

      // fast stretch
      if (fast_from >= 0 && instant && cycle + 1 >= fast_from) begin
        fast_from     = -1;
        fast_on       = 1'b1;
        fast_acc      = 0;
        fast_count    = 0;
        fast_instants = 0;
        fast_first    = cycle + 1;
      end
      if (fast_on) begin
        fast_instants += int'(instant);
        ask = (fast_acc >= 0);
        if (ask) begin
          fast_acc -= fast_period;
          fast_count++;
        end
        fast_acc += 1000;
        ready = ask;
        if (ask && fast_asks > 0)
          fast_on = (fast_count < fast_asks);
        else if (ask)
          fast_on = (fast_count != fast_instants + 1 || dac_acc + 3 * dac_step >= dac_period);
        if (!fast_on)
          fast_last = cycle + 1;
      end
    end
    DAC_TIMED: begin
      ready = 1'b0;
      if (timed_origin >= 0 && cycle + 1 == timed_instant_at(timed_instant)) begin
        ready = (timed_instant <= timed_drift_after || timed_instant >= timed_drift_resume);
        timed_instant++;
      end
      if (timed_origin >= 0 && timed_ask <= timed_drift_asks && cycle + 1 == timed_ask_at(timed_ask)) begin
        ready = 1'b1;
        timed_ask++;
      end
    end
    DAC_THIRD: begin
      dac_acc = (dac_acc + 1) % 3;
      ready = (dac_acc == 0);
    end
    DAC_RANDOM: begin
      if (dac_run > 0) begin
        dac_run--;
      end else if (dac_ready) begin
        draw = $urandom_range(99);
        if (draw < 60)
          dac_run = $urandom_range(3, 1);
        else if (draw < 92)
          dac_run = $urandom_range(30, 4);
        else
          dac_run = $urandom_range(150, 31);
        ready = 1'b0;
      end else begin
        dac_run = $urandom_range(12, 1);
        ready = 1'b1;
      end
    end
    DAC_GAPPED: begin
      if (handshake) begin
        draw = $urandom_range(99);
        if (draw < 80)
          dac_hold = 2 + $urandom_range(2);
        else if (draw < 95)
          dac_hold = 2 + $urandom_range(20, 3);
        else
          dac_hold = 2 + $urandom_range(100, 21);
      end
      ready = (dac_hold == 0);
      if (dac_hold > 0)
        dac_hold--;
    end
    default:
      ready = 1'b1;
  endcase
  dac_ready <= ready;
endtask

function automatic logic [27:0] fb_pattern(int k);
  logic [13:0] in_phase;
  logic [13:0] quadrature;
  in_phase   = 14'(k) ^ 14'h2A5A;
  quadrature = 14'(k * 5 + 3) ^ 14'h15A5;
  return {quadrature, in_phase};
endfunction

// A sample driven at this edge arrives in the next cycle. Arrivals keep at
// least three cycles apart, so a feedback sample due too early is delayed.
task automatic drive_feedback();
  longint      arrival;
  logic [27:0] pair;
  bit          drive;
  bit          late;
  int          source;
  arrival = cycle + 1;
  drive   = 1'b0;
  late    = 1'b0;
  source  = -1;
  pair    = 28'h0;
  if (fb_mode == FB_LOOP && fb_due.size() > 0 && fb_due[0] <= arrival && arrival >= fb_last_arrival + 3) begin
    drive  = 1'b1;
    late   = (fb_due[0] < arrival);
    pair   = fb_pending[0];
    source = fb_source[0];
    void'(fb_due.pop_front());
    void'(fb_pending.pop_front());
    void'(fb_source.pop_front());
  end else if (fb_mode == FB_PATTERN && arrival % 3 == fb_phase && arrival >= fb_last_arrival + 3) begin
    drive = 1'b1;
    pair  = fb_pattern(fb_pattern_next);
    fb_pattern_next++;
  end

  if (drive) begin
    fb_last_arrival = arrival;
    fb_arrival.push_back(arrival);
    fb_word_log.push_back(capture_word(pair));
    fb_sample.push_back(source);
    fb_late_log.push_back(late);
    if (late)
      fb_late++;
  end
  fb_valid <= drive;
  fb_i     <= drive ? pair[13:0] : 14'($urandom);
  fb_q     <= drive ? pair[27:14] : 14'($urandom);
endtask

// ============================================================================
// Line-rate streams into a paced DAC
// ============================================================================

// Every strobe of the paced DAC (a cycle with dac_ready high) from the
// handshake of a stream's first sample to that of its last must find
// dac_valid high, so the strobe that takes a sample, less the sample's
// index, stays the same through the stream. The delay of each symbol is
// also counted in strobes and in cycles from its handshake to the strobe
// that takes its first sample, and the wait of each sample at the head of
// the buffer before its strobe is kept as the margin.
bit     pace_check     = 1'b0;
int     pace_first     = 0;
int     pace_end       = 0;
longint strobes        = 0;
longint symbol_strobes [MAX_SYMBOLS];
int     underflows     = 0;
int     head_index     = -1;
longint head_since     = 0;
longint stream_offset;
int     stream_delay_min;
int     stream_delay_max;
int     stream_cycles_min;
int     stream_cycles_max;
int     stream_wait_min;
int     stream_first_wait_min;
int     pace_lead      = -1;
int     pace_remainder = 0;
bit     pace_locked    = 1'b0;
int     first_wait;

function automatic void start_pace_stream(int first, int stop);
  pace_first        = first;
  pace_end          = stop;
  stream_offset     = 0;
  stream_delay_min  = 1000;
  stream_delay_max  = -1;
  stream_cycles_min = 1000;
  stream_cycles_max = -1;
  stream_wait_min   = 1000;
  stream_first_wait_min = 1000;
endfunction

function automatic void judge_pace(bit symbol_handshake, bit sample_handshake);
  int delay;
  int cycles;
  if (dac_ready)
    strobes++;
  if (dac_valid && head_index != delivered) begin
    head_index = delivered;
    head_since = cycle;
  end
  if (dac_ready && !dac_valid && delivered > pace_first && delivered < pace_end) begin
    underflows++;
    fail($sformatf("DAC strobe found dac_valid low with sample %0d of the stream's %0d to %0d due",
                   delivered, pace_first, pace_end - 1), "underflow");
  end
  if (symbol_handshake)
    symbol_strobes[accepted] = strobes;

  // Place the DAC's strobe pace_lead cycles after the stream's first sample
  // appears, with a random remainder in the accumulator: the additions of
  // this and the next pace_lead + 23 edges then carry it over.
  if (symbol_handshake && delivered == 3 * accepted && pace_lead >= 0) begin
    dac_acc    = int'((longint'(dac_period) * 40 - (FIRST_LATENCY + pace_lead) * dac_step
                      + longint'(pace_remainder) * dac_period / 11500) % dac_period);
    dac_settle = 1'b1;
  end
  if (!sample_handshake || delivered < pace_first || delivered >= pace_end)
    return;

  if (delivered == pace_first) begin
    stream_offset = strobes - delivered;
    first_wait    = int'(cycle - head_since);
  end else if (strobes - delivered != stream_offset) begin
    fail($sformatf("sample %0d left %0d strobes later in the stream than sample %0d", delivered,
                   strobes - delivered - stream_offset, pace_first), "paced delay");
    stream_offset = strobes - delivered;
  end
  // with the DAC at the line rate every sample after the first is ready at
  // least one cycle before its strobe
  if (pace_locked && delivered > pace_first && cycle - head_since < PACED_MARGIN)
    fail($sformatf("sample %0d of the stream from %0d appeared at the head in the cycle of its strobe, %0d cycles after its symbol's handshake",
                   delivered, pace_first, cycle - symbol_cycle[delivered / 3]), "paced margin");
  if (delivered > pace_first && delivered < pace_first + 3 && cycle - head_since < stream_first_wait_min)
    stream_first_wait_min = int'(cycle - head_since);
  if (delivered >= pace_first + 3 && cycle - head_since < stream_wait_min)
    stream_wait_min = int'(cycle - head_since);
  if (delivered % 3 == 0) begin
    delay  = int'(strobes - symbol_strobes[delivered / 3]);
    cycles = int'(cycle - symbol_cycle[delivered / 3]);
    if (delay < stream_delay_min)   stream_delay_min  = delay;
    if (delay > stream_delay_max)   stream_delay_max  = delay;
    if (cycles < stream_cycles_min) stream_cycles_min = cycles;
    if (cycles > stream_cycles_max) stream_cycles_max = cycles;
  end
endfunction

always @(posedge clk) begin : datapath
  bit          symbol_handshake;
  bit          sample_handshake;
  logic [31:0] word;
  symbol_handshake = sym_valid && sym_ready;
  sample_handshake = dac_valid && dac_ready;
  word = {dac_q, dac_i};

  if (core_state(cycle) != CORE_ACTIVE) begin
    if (core_state(cycle) == CORE_IN_RESET) begin
      if (sym_ready !== 1'b0)
        fail($sformatf("sym_ready is %b at %s, with the core in reset", sym_ready, edge_name(cycle)), "reset sym_ready");
      if (dac_valid !== 1'b0)
        fail($sformatf("dac_valid is %b at %s, with the core in reset", dac_valid, edge_name(cycle)), "reset dac_valid");
    end
    restart_stream();
  end else begin
    if (unknown({sym_ready, dac_valid}))
      fail($sformatf("sym_ready is %b and dac_valid is %b", sym_ready, dac_valid), "unknown handshake");
    if (dac_valid === 1'b1 && unknown(word))
      fail($sformatf("DAC sample %0d is %h", delivered, word), "unknown dac value");
    if (pace_check)
      judge_pace(symbol_handshake, sample_handshake);
    if (symbol_handshake)
      accept_symbol();
    judge_output(sample_handshake, word);
  end

  drive_source(symbol_handshake);
  drive_dac(sample_handshake);
  drive_feedback();
end

// ============================================================================
// Delay-event flags
// ============================================================================

// Each event is taken from the ports as the interface defines it, with the
// first cycle from which its flag reads 1. A stall decision does not show at
// the ports, so the cycles in which one can occur are kept as possible
// events, from the earliest cycle at which each sample can reach the buffer.
localparam int FLAG_COUNT       = 3;
localparam int FLAG_START       = 0;
localparam int FLAG_LATE        = 1;
localparam int FLAG_EMPTY       = 2;
localparam int EVENT_DEPTH      = 64;
localparam int CLEAR_DEPTH      = 16;
localparam int STATUS_LOG_DEPTH = 512;
localparam int EARLIEST_ARRIVAL = 19;
localparam int BUFFER_ENTRIES   = 4;
localparam int LEAD_CYCLE       = 512;
localparam int LEAD_ASK         = 1311;
localparam int LEAD_LIMIT       = 2047;
localparam int SPAN_LIMIT       = 63;
localparam int SPAN_GAP         = 4;

localparam int EVENT_NONE    = -1;
localparam int EVENT_UNKNOWN = -2;

string flag_names [FLAG_COUNT] = '{"STREAM_START", "OUT_LATE", "OUT_EMPTY"};

// Runs of consecutive cycles from which a flag reads 1, row 2f for events
// that took place and row 2f + 1 for possible stall decisions.
longint event_first  [2 * FLAG_COUNT][EVENT_DEPTH];
longint event_last   [2 * FLAG_COUNT][EVENT_DEPTH];
int     event_head   [2 * FLAG_COUNT];
int     event_count  [2 * FLAG_COUNT];
bit     event_lost   [2 * FLAG_COUNT];
longint event_total  [2 * FLAG_COUNT];

// CMD clears, each with the first and last cycle from which its flags may
// read 0. A clear is not sure when a host reset discarded its response.
longint     clear_first     [CLEAR_DEPTH];
longint     clear_last      [CLEAR_DEPTH];
logic [2:0] clear_mask      [CLEAR_DEPTH];
bit         clear_sure      [CLEAR_DEPTH];
int         clear_head      = 0;
int         clear_count     = 0;
longint     clear_lost_last [FLAG_COUNT];

// port counts since the release of the last core reset
longint flag_symbols        = 0;
longint flag_samples        = 0;
longint flag_symbol_at      [MAX_SYMBOLS];
bit     flag_hold           = 1'b0;
int     flag_wait_run       = 0;
int     flag_wait_longest   = 0;
longint flag_inactive_last  = -1;
longint flag_stream_cycle   = -1;
longint flag_first_valid    = -1;
int     flag_lead           = 0;

// spans of measured symbols since the release of the last core reset
bit     flag_valid_before   = 1'b0;
longint flag_offer          = -1;
bit     flag_offer_fresh    = 1'b0;
longint flag_measured       = -1;
longint flag_measured_offer = -1;
bit     flag_span_anchored  = 1'b0;
int     flag_span_longest   = 0;
int     flag_span_shortest  = 0;

// OUT_EMPTY events of each kind and long spans, for the runs' own checks
longint flag_empty_asks      = 0;
longint flag_lead_handshakes = 0;
longint flag_short_spans     = 0;
longint flag_long_spans      = 0;

// symbols offered in the cycle after the handshake before them
longint flag_back_to_back    = 0;

// first cycle of the flag of the first short or long span after a run
// sets -1
longint flag_short_span_from = -1;
longint flag_long_span_from  = -1;

// judged STATUS reads, for the runs' own checks
longint      status_log_first   [$];
longint      status_log_last    [$];
logic [31:0] status_log_value   [$];
longint      status_logged      = 0;
longint      status_decided     [FLAG_COUNT];

function automatic void forget_flag_events();
  for (int row = 0; row < 2 * FLAG_COUNT; row++) begin
    event_head[row]  = 0;
    event_count[row] = 0;
    event_lost[row]  = 1'b0;
  end
  clear_count = 0;
  for (int f = 0; f < FLAG_COUNT; f++)
    clear_lost_last[f] = -1;
endfunction

function automatic void log_event(int row, longint from);
  int head;
  head = event_head[row];
  event_total[row]++;
  if (event_count[row] > 0 && from <= event_last[row][head] + 1) begin
    if (from > event_last[row][head])
      event_last[row][head] = from;
    return;
  end
  head = (head + 1) % EVENT_DEPTH;
  if (event_count[row] == EVENT_DEPTH)
    event_lost[row] = 1'b1;
  else
    event_count[row]++;
  event_head[row]        = head;
  event_first[row][head] = from;
  event_last[row][head]  = from;
endfunction

// The latest cycle up to the given one from which an event of the row
// makes its flag read 1.
function automatic longint latest_event(int row, longint at);
  int slot;
  for (int k = 0; k < event_count[row]; k++) begin
    slot = (event_head[row] - k + EVENT_DEPTH) % EVENT_DEPTH;
    if (event_first[row][slot] <= at)
      return (event_last[row][slot] < at) ? event_last[row][slot] : at;
  end
  return event_lost[row] ? EVENT_UNKNOWN : EVENT_NONE;
endfunction

function automatic void log_clear(logic [2:0] mask, longint first, longint last, bit sure);
  int slot;
  if (clear_count == CLEAR_DEPTH) begin
    slot = (clear_head + 1) % CLEAR_DEPTH;
    for (int f = 0; f < FLAG_COUNT; f++)
      if (clear_mask[slot][f] && clear_last[slot] > clear_lost_last[f])
        clear_lost_last[f] = clear_last[slot];
  end else begin
    clear_count++;
  end
  clear_head = (clear_head + 1) % CLEAR_DEPTH;
  clear_first[clear_head] = first;
  clear_last[clear_head]  = last;
  clear_mask[clear_head]  = mask;
  clear_sure[clear_head]  = sure;
endfunction

// An event that sets a flag at the edge of its clear leaves it set, so a
// clear acts against an event only from a later cycle.
function automatic bit flag_must(int f, longint at);
  longint from;
  int     slot;
  from = latest_event(2 * f, at);
  if (from < 0 || clear_lost_last[f] > from)
    return 1'b0;
  for (int k = 0; k < clear_count; k++) begin
    slot = (clear_head - k + CLEAR_DEPTH) % CLEAR_DEPTH;
    if (clear_mask[slot][f] && clear_last[slot] > from && clear_first[slot] <= at)
      return 1'b0;
  end
  return 1'b1;
endfunction

function automatic bit flag_may(int f, longint at);
  longint from;
  longint possible;
  int     slot;
  from     = latest_event(2 * f, at);
  possible = latest_event(2 * f + 1, at);
  if (from == EVENT_UNKNOWN || possible == EVENT_UNKNOWN)
    return 1'b1;
  if (possible > from)
    from = possible;
  if (from < 0)
    return 1'b0;
  for (int k = 0; k < clear_count; k++) begin
    slot = (clear_head - k + CLEAR_DEPTH) % CLEAR_DEPTH;
    if (clear_sure[slot] && clear_mask[slot][f] && clear_first[slot] > from && clear_last[slot] <= at)
      return 1'b0;
  end
  return 1'b1;
endfunction

function automatic string flag_word(int f, longint at);
  if (flag_must(f, at))
    return "1";
  if (!flag_may(f, at))
    return "0";
  return "0 or 1";
endfunction

// A STATUS read returns the flags of one cycle from the cycle after its
// address handshake to the last before s_axi_rvalid is high. Some cycle of
// that window must explain all three flags at once.
function automatic void judge_status_flags(longint address_cycle, longint first, longint last, logic [31:0] value);
  bit    consistent;
  bit    fits;
  string expected;
  if (last < first)
    last = first;
  if (unknown(value[7:5])) begin
    fail($sformatf("STATUS read %h (address handshake in cycle %0d) has unknown flags", value, address_cycle), "flags");
    return;
  end

  consistent = 1'b0;
  for (longint at = first; at <= last && !consistent; at++) begin
    fits = 1'b1;
    for (int f = 0; f < FLAG_COUNT; f++)
      if (value[5 + f] ? !flag_may(f, at) : flag_must(f, at))
        fits = 1'b0;
    consistent = fits;
  end

  for (int f = 0; f < FLAG_COUNT; f++)
    if ((flag_must(f, first) && flag_must(f, last)) || (!flag_may(f, first) && !flag_may(f, last)))
      status_decided[f]++;
  if (!consistent) begin
    expected = "";
    for (int f = 0; f < FLAG_COUNT; f++) begin
      if (f > 0)
        expected = {expected, "; "};
      expected = {expected, $sformatf("%s reads %b, expected %s in cycle %0d and %s in cycle %0d", flag_names[f],
                                      value[5 + f], flag_word(f, first), first, flag_word(f, last), last)};
    end
    fail($sformatf("STATUS read %h with its address handshake in cycle %0d: %s", value, address_cycle, expected), "flags");
  end

  status_log_first.push_back(first);
  status_log_last.push_back(last);
  status_log_value.push_back(value);
  status_logged++;
  if (status_log_value.size() > STATUS_LOG_DEPTH) begin
    void'(status_log_first.pop_front());
    void'(status_log_last.pop_front());
    void'(status_log_value.pop_front());
  end
endfunction

function automatic longint earliest_arrival(longint sample);
  return flag_symbol_at[(sample / 3) % MAX_SYMBOLS] + EARLIEST_ARRIVAL + 3 * (sample % 3);
endfunction

always @(posedge clk) begin : flag_events
  longint pending;
  bit     symbol_handshake;
  bit     sample_handshake;
  bit     stream_start;
  int     reached;
  int     span;
  bit     short_span;
  bit     long_span;
  if (core_state(cycle) != CORE_ACTIVE) begin
    forget_flag_events();
    flag_symbols        = 0;
    flag_samples        = 0;
    flag_hold           = 1'b0;
    flag_wait_run       = 0;
    flag_inactive_last  = cycle;
    flag_lead           = 0;
    flag_valid_before   = 1'b0;
    flag_offer          = -1;
    flag_offer_fresh    = 1'b0;
    flag_measured       = -1;
    flag_span_anchored  = 1'b0;
    flag_span_longest   = 0;
    flag_span_shortest  = 0;
  end else if (!unknown({sym_valid, sym_ready, dac_valid, dac_ready})) begin
    symbol_handshake = sym_valid && sym_ready;
    sample_handshake = dac_valid && dac_ready;
    pending          = 3 * flag_symbols - flag_samples;
    stream_start     = symbol_handshake && pending == 0;
    if (dac_valid) begin
      if (flag_hold)
        flag_first_valid = cycle;
      flag_hold = 1'b0;
    end

    if (stream_start) begin
      log_event(2 * FLAG_START, cycle + 2);
      flag_stream_cycle = cycle;
    end

    // a sample waiting at the port for its fourth cycle
    flag_wait_run = (dac_valid && !dac_ready) ? flag_wait_run + 1 : 0;
    if (flag_wait_run == 4)
      log_event(2 * FLAG_LATE, cycle + 2);
    if (flag_wait_run > flag_wait_longest)
      flag_wait_longest = flag_wait_run;

    // a stall decision needs four samples in the buffer and a fifth due
    if (pending > BUFFER_ENTRIES) begin
      reached = 0;
      for (longint sample = flag_samples; sample < flag_samples + BUFFER_ENTRIES; sample++)
        if (earliest_arrival(sample) < cycle)
          reached++;
      if (reached == BUFFER_ENTRIES && earliest_arrival(flag_samples + BUFFER_ENTRIES) <= cycle + 1)
        log_event(2 * FLAG_LATE + 1, cycle + 2);
    end

    if (dac_ready && !dac_valid && pending > 0 && !flag_hold) begin
      log_event(2 * FLAG_EMPTY, cycle + 3);
      flag_empty_asks++;
    end

    // a handshake with a lead of one cycle or more
    if (sample_handshake && flag_lead >= LEAD_CYCLE) begin
      log_event(2 * FLAG_EMPTY, cycle + 3);
      flag_lead_handshakes++;
    end

    // first sample of the measured symbol against the longest and the
    // shortest span of the stream's window
    if (sample_handshake && flag_measured >= 0 && flag_samples == 3 * flag_measured) begin
      span       = (cycle - flag_measured_offer < SPAN_LIMIT) ? int'(cycle - flag_measured_offer) : SPAN_LIMIT;
      short_span = flag_span_anchored && span <= flag_span_longest - SPAN_GAP;
      long_span  = flag_span_anchored && span >= flag_span_shortest + SPAN_GAP;
      if (short_span) begin
        log_event(2 * FLAG_EMPTY, cycle + 3);
        flag_short_spans++;
        if (flag_short_span_from < 0)
          flag_short_span_from = cycle + 3;
      end
      if (long_span) begin
        log_event(2 * FLAG_LATE, cycle + 3);
        flag_long_spans++;
        if (flag_long_span_from < 0)
          flag_long_span_from = cycle + 3;
      end

      // a short or long span starts the window again, from itself
      if (!flag_span_anchored || short_span || long_span) begin
        flag_span_longest  = span;
        flag_span_shortest = span;
      end else begin
        if (span > flag_span_longest)
          flag_span_longest = span;
        if (span < flag_span_shortest)
          flag_span_shortest = span;
      end
      flag_span_anchored = 1'b1;
      flag_measured      = -1;
    end

    // offers and measured symbols
    if (sym_valid && (flag_offer < 0 || !flag_valid_before)) begin
      flag_offer       = cycle;
      flag_offer_fresh = !flag_valid_before;
    end
    if (symbol_handshake) begin
      if (!flag_offer_fresh)
        flag_back_to_back++;
      if (stream_start)
        flag_span_anchored = 1'b0;
      if (flag_offer_fresh && flag_measured < 0) begin
        flag_measured       = flag_symbols;
        flag_measured_offer = flag_offer;
      end
      flag_offer = -1;
    end
    flag_valid_before = sym_valid;

    if (stream_start)
      flag_hold = 1'b1;
    if (symbol_handshake) begin
      flag_symbol_at[flag_symbols % MAX_SYMBOLS] = cycle;
      flag_symbols++;
    end
    if (sample_handshake)
      flag_samples++;

    // an ask adds to the lead, unless its handshake had a lead
    if (dac_ready && !(sample_handshake && flag_lead >= LEAD_CYCLE))
      flag_lead = (flag_lead + LEAD_ASK < LEAD_LIMIT) ? flag_lead + LEAD_ASK : LEAD_LIMIT;
    else
      flag_lead = (flag_lead > LEAD_CYCLE) ? flag_lead - LEAD_CYCLE : 0;
  end
end

// Host side, from the AXI ports. A CMD write makes its flags read 0 from a
// cycle between the second after its last address or data handshake and
// the first in which s_axi_bvalid is high.
logic [15:0] flag_write_address = 16'h0;
logic [31:0] flag_write_data    = 32'h0;
logic [3:0]  flag_write_strobe  = 4'h0;
longint      flag_aw_cycle      = 0;
longint      flag_w_cycle       = 0;
longint      flag_b_first       = 0;
bit          flag_aw_seen       = 1'b0;
bit          flag_w_seen        = 1'b0;
bit          flag_b_seen        = 1'b0;
logic [15:0] flag_read_address  = 16'h0;
longint      flag_ar_cycle      = 0;
longint      flag_r_first       = 0;
bit          flag_ar_seen       = 1'b0;
bit          flag_r_seen        = 1'b0;

function automatic bit clears_flags();
  return flag_aw_seen && flag_w_seen && flag_write_address[15:2] == REG_CMD[15:2] && flag_write_strobe[0] &&
         flag_write_data[7:5] != 3'b000;
endfunction

function automatic longint write_taken();
  return (flag_aw_cycle > flag_w_cycle) ? flag_aw_cycle : flag_w_cycle;
endfunction

always @(posedge clk_axi) begin : flag_host
  if (!rst_axi_n) begin
    // The core side completes a write that it has taken, but its response is
    // lost, so the clear may act in the next 64 cycles or not at all.
    if (clears_flags())
      log_clear(flag_write_data[7:5], write_taken() + 2, cycle + 64, 1'b0);
    flag_aw_seen = 1'b0;
    flag_w_seen  = 1'b0;
    flag_b_seen  = 1'b0;
    flag_ar_seen = 1'b0;
    flag_r_seen  = 1'b0;
  end else begin
    if (s_axi_awvalid && s_axi_awready) begin
      flag_write_address = s_axi_awaddr;
      flag_aw_cycle      = cycle;
      flag_aw_seen       = 1'b1;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      flag_write_data   = s_axi_wdata;
      flag_write_strobe = s_axi_wstrb;
      flag_w_cycle      = cycle;
      flag_w_seen       = 1'b1;
    end
    if (s_axi_bvalid === 1'b1 && !flag_b_seen) begin
      flag_b_first = cycle;
      flag_b_seen  = 1'b1;
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      if (s_axi_bresp === OKAY && clears_flags())
        log_clear(flag_write_data[7:5], write_taken() + 2, flag_b_first - 1, 1'b1);
      flag_aw_seen = 1'b0;
      flag_w_seen  = 1'b0;
      flag_b_seen  = 1'b0;
    end

    if (s_axi_arvalid && s_axi_arready) begin
      flag_read_address = s_axi_araddr;
      flag_ar_cycle     = cycle;
      flag_ar_seen      = 1'b1;
    end
    if (s_axi_rvalid === 1'b1 && !flag_r_seen) begin
      flag_r_first = cycle;
      flag_r_seen  = 1'b1;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      if (flag_ar_seen && flag_read_address[15:2] == REG_STATUS[15:2] && s_axi_rresp === OKAY &&
          flag_inactive_last < flag_ar_cycle)
        judge_status_flags(flag_ar_cycle, flag_ar_cycle + 1, flag_r_first - 2, s_axi_rdata);
      flag_ar_seen = 1'b0;
      flag_r_seen  = 1'b0;
    end
  end
end

// ============================================================================
// AXI master and protocol monitor
// ============================================================================

// Checks made by the server on the response of a posted request
localparam int CHECK_NONE   = 0;
localparam int CHECK_DONE   = 1;
localparam int CHECK_OKAY   = 2;
localparam int CHECK_VALUE  = 3;
localparam int CHECK_SLVERR = 4;

int          request_check    = CHECK_NONE;
logic [31:0] request_expected = 32'h0;
string       request_what     = "";

localparam int AXI_TOGETHER = 0;
localparam int AXI_AW_FIRST = 1;
localparam int AXI_W_FIRST  = 2;

localparam int AXI_DONE = 0;
localparam int AXI_LOST = 1;

realtime axi_drive_time  = -1.0;
longint  axi_presented   = 0;
longint  axi_aw_cycle    = 0;
longint  axi_w_cycle     = 0;
longint  axi_b_cycle     = 0;
longint  axi_ar_cycle    = 0;
longint  axi_r_cycle     = 0;
int      axi_bready_wait = 0;
int      axi_rready_wait = 0;
bit      write_open      = 1'b0;
bit      read_open       = 1'b0;
int      axi_transfers   = 0;

// Requests are driven at the falling clk edge inside the high half of
// clk_axi and sampled at the next rising edge of clk_axi.
task automatic axi_sync();
  if ($realtime != axi_drive_time) begin
    @(posedge clk_axi);
    @(negedge clk);
  end
endtask

task automatic axi_drop();
  s_axi_awvalid = 1'b0;
  s_axi_wvalid  = 1'b0;
  s_axi_arvalid = 1'b0;
  s_axi_bready  = 1'b0;
  s_axi_rready  = 1'b0;
  write_open    = 1'b0;
  read_open     = 1'b0;
  axi_drive_time = $realtime;
endtask

task automatic serve_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, input int lag, output logic [1:0] resp, output int status);
  bit aw_done;
  bit w_done;
  bit b_done;
  int waited;
  int bready_lag;
  aw_done = 1'b0;
  w_done  = 1'b0;
  b_done  = 1'b0;
  waited  = 0;
  resp    = 2'b11;
  status  = AXI_DONE;
  bready_lag = (axi_bready_wait == 0) ? 0 : $urandom_range(axi_bready_wait);

  axi_sync();
  s_axi_awaddr  = addr;
  s_axi_wdata   = data;
  s_axi_wstrb   = strb;
  s_axi_awvalid = (order != AXI_W_FIRST);
  s_axi_wvalid  = (order != AXI_AW_FIRST);
  s_axi_bready  = (bready_lag == 0);
  write_open    = 1'b1;
  axi_presented = cycle;
  axi_transfers++;

  forever begin
    @(posedge clk_axi);
    if (!rst_axi_n) begin
      status = AXI_LOST;
      @(negedge clk);
      break;
    end
    if (s_axi_awvalid && s_axi_awready) begin
      aw_done = 1'b1;
      axi_aw_cycle = cycle;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_done = 1'b1;
      axi_w_cycle = cycle;
    end
    if (s_axi_bvalid && s_axi_bready) begin
      if (!aw_done || !w_done)
        fail($sformatf("write response to %h before its address and data were taken", addr), "axi order");
      b_done = 1'b1;
      resp = s_axi_bresp;
      axi_b_cycle = cycle;
    end
    waited++;

    @(negedge clk);
    if (aw_done)
      s_axi_awvalid = 1'b0;
    else if (waited >= lag)
      s_axi_awvalid = 1'b1;
    if (w_done)
      s_axi_wvalid = 1'b0;
    else if (waited >= lag)
      s_axi_wvalid = 1'b1;
    if (b_done)
      break;
    if (waited >= bready_lag)
      s_axi_bready = 1'b1;
    if (waited > AXI_TIMEOUT)
      abort_run($sformatf("write to %h got no response in %0d clk_axi cycles", addr, AXI_TIMEOUT));
  end
  axi_drop();
endtask

task automatic serve_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp, output int status);
  bit ar_done;
  int waited;
  int rready_lag;
  ar_done = 1'b0;
  waited  = 0;
  resp    = 2'b11;
  data    = 32'h0;
  status  = AXI_DONE;
  rready_lag = (axi_rready_wait == 0) ? 0 : $urandom_range(axi_rready_wait);

  axi_sync();
  s_axi_araddr  = addr;
  s_axi_arvalid = 1'b1;
  s_axi_rready  = (rready_lag == 0);
  read_open     = 1'b1;
  axi_presented = cycle;
  axi_transfers++;

  forever begin
    @(posedge clk_axi);
    if (!rst_axi_n) begin
      status = AXI_LOST;
      @(negedge clk);
      break;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_done = 1'b1;
      axi_ar_cycle = cycle;
    end
    if (s_axi_rvalid && s_axi_rready) begin
      if (!ar_done)
        fail($sformatf("read data for %h before its address was taken", addr), "axi order");
      data = s_axi_rdata;
      resp = s_axi_rresp;
      axi_r_cycle = cycle;
      @(negedge clk);
      break;
    end
    waited++;

    @(negedge clk);
    if (ar_done)
      s_axi_arvalid = 1'b0;
    if (waited >= rready_lag)
      s_axi_rready = 1'b1;
    if (waited > AXI_TIMEOUT)
      abort_run($sformatf("read of %h got no response in %0d clk_axi cycles", addr, AXI_TIMEOUT));
  end
  axi_drop();
endtask

// A write and a read presented together to an idle port
task automatic serve_write_and_read(input logic [15:0] waddr, input logic [31:0] wdata, input logic [15:0] raddr,
                                    output logic [1:0] bresp, output logic [1:0] rresp, output logic [31:0] rdata);
  bit aw_done;
  bit w_done;
  bit ar_done;
  bit b_done;
  bit r_done;
  int waited;
  aw_done = 1'b0;
  w_done  = 1'b0;
  ar_done = 1'b0;
  b_done  = 1'b0;
  r_done  = 1'b0;
  waited  = 0;
  bresp   = 2'b11;
  rresp   = 2'b11;
  rdata   = 32'h0;

  axi_sync();
  s_axi_awaddr  = waddr;
  s_axi_wdata   = wdata;
  s_axi_wstrb   = 4'hF;
  s_axi_araddr  = raddr;
  s_axi_awvalid = 1'b1;
  s_axi_wvalid  = 1'b1;
  s_axi_arvalid = 1'b1;
  s_axi_bready  = 1'b1;
  s_axi_rready  = 1'b1;
  write_open    = 1'b1;
  read_open     = 1'b1;
  axi_transfers += 2;

  while (!(b_done && r_done)) begin
    @(posedge clk_axi);
    if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
    if (s_axi_wvalid && s_axi_wready)   w_done  = 1'b1;
    if (s_axi_arvalid && s_axi_arready) ar_done = 1'b1;
    if (s_axi_bvalid && s_axi_bready) begin
      b_done = 1'b1;
      bresp  = s_axi_bresp;
    end
    if (s_axi_rvalid && s_axi_rready) begin
      r_done = 1'b1;
      rresp  = s_axi_rresp;
      rdata  = s_axi_rdata;
    end
    waited++;
    @(negedge clk);
    if (aw_done) s_axi_awvalid = 1'b0;
    if (w_done)  s_axi_wvalid  = 1'b0;
    if (ar_done) s_axi_arvalid = 1'b0;
    if (b_done)  s_axi_bready  = 1'b0;
    if (r_done)  s_axi_rready  = 1'b0;
    if (b_done)  write_open    = 1'b0;
    if (r_done)  read_open     = 1'b0;
    if (waited > AXI_TIMEOUT)
      abort_run("write and read presented together got no responses");
  end
  axi_drop();
endtask

// One server process drives the port, and the tasks below only post a
// request to it, so that each transfer's code exists once.
localparam int REQUEST_WRITE     = 1;
localparam int REQUEST_READ      = 2;
localparam int REQUEST_WRITEREAD = 3;

int          request_kind    = 0;
logic [15:0] request_addr    = 16'h0;
logic [15:0] request_raddr   = 16'h0;
logic [31:0] request_data    = 32'h0;
logic [3:0]  request_strb    = 4'h0;
int          request_order   = 0;
int          request_lag     = 0;
int          requests_posted = 0;
int          requests_served = 0;
logic [1:0]  result_resp     = 2'b00;
logic [1:0]  result_rresp    = 2'b00;
logic [31:0] result_data     = 32'h0;
int          result_status   = 0;

initial begin : axi_server
  forever begin
    wait (requests_served != requests_posted);
    case (request_kind)
      REQUEST_WRITE:
        serve_write(request_addr, request_data, request_strb, request_order, request_lag, result_resp, result_status);
      REQUEST_READ:
        serve_read(request_addr, result_data, result_resp, result_status);
      default: begin
        serve_write_and_read(request_addr, request_data, request_raddr, result_resp, result_rresp, result_data);
        result_status = AXI_DONE;
      end
    endcase
    judge_request();
    requests_served = requests_posted;
  end
end

task automatic axi_write_ordered(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                 input int order, input int lag, output logic [1:0] resp, output int status);
  request_kind  = REQUEST_WRITE;
  request_addr  = addr;
  request_data  = data;
  request_strb  = strb;
  request_order = order;
  request_lag   = lag;
  request_check = CHECK_NONE;
  requests_posted++;
  wait (requests_served == requests_posted);
  resp   = result_resp;
  status = result_status;
endtask

task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp, output int status);
  request_kind  = REQUEST_READ;
  request_addr  = addr;
  request_check = CHECK_NONE;
  requests_posted++;
  wait (requests_served == requests_posted);
  data   = result_data;
  resp   = result_resp;
  status = result_status;
endtask

task automatic axi_write_and_read(input logic [15:0] waddr, input logic [31:0] wdata, input logic [15:0] raddr,
                                  output logic [1:0] bresp, output logic [1:0] rresp, output logic [31:0] rdata);
  request_kind  = REQUEST_WRITEREAD;
  request_addr  = waddr;
  request_data  = wdata;
  request_raddr = raddr;
  request_check = CHECK_NONE;
  requests_posted++;
  wait (requests_served == requests_posted);
  bresp = result_resp;
  rresp = result_rresp;
  rdata = result_data;
endtask

int          host_low_edges     = 0;
bit          b_held             = 1'b0;
logic [1:0]  b_held_resp        = 2'b00;
bit          r_held             = 1'b0;
logic [33:0] r_held_beat        = 34'h0;
int          aw_taken           = 0;
int          w_taken            = 0;
int          ar_taken           = 0;

always @(posedge clk_axi) begin : host_monitor
  if (!rst_axi_n) begin
    if (host_low_edges >= RESET_SETTLE_EDGES &&
        {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
         s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata} !== '0)
      fail("an AXI output is high or unknown while rst_axi_n is asserted", "reset axi");
    host_low_edges++;
    b_held   = 1'b0;
    r_held   = 1'b0;
    aw_taken = 0;
    w_taken  = 0;
    ar_taken = 0;
  end else begin
    host_low_edges = 0;
    if (unknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail($sformatf("AXI handshake unknown (awready %b, wready %b, bvalid %b, arready %b, rvalid %b)",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid), "unknown axi");
    if ((s_axi_bvalid === 1'b1 && unknown(s_axi_bresp)) || (s_axi_rvalid === 1'b1 && unknown(s_axi_rresp)))
      fail($sformatf("AXI response unknown (bresp %b, rresp %b)", s_axi_bresp, s_axi_rresp), "unknown axi");
    if (s_axi_awready && !s_axi_awvalid)
      fail("s_axi_awready high without s_axi_awvalid", "awready");
    if (s_axi_wready && !s_axi_wvalid)
      fail("s_axi_wready high without s_axi_wvalid", "wready");
    if (s_axi_bvalid && !write_open)
      fail("s_axi_bvalid high with no write outstanding", "bvalid");
    if (s_axi_rvalid && !read_open)
      fail("s_axi_rvalid high with no read outstanding", "rvalid");
    if (b_held && !(s_axi_bvalid === 1'b1 && s_axi_bresp === b_held_resp))
      fail("write response withdrawn or changed before its handshake", "b hold");
    if (r_held && !(s_axi_rvalid === 1'b1 && {s_axi_rresp, s_axi_rdata} === r_held_beat))
      fail("read data withdrawn or changed before its handshake", "r hold");
    if (core_state(cycle) == CORE_IN_RESET) begin
      if (s_axi_awvalid && s_axi_awready)
        fail($sformatf("AW handshake (address %h) at %s, with the core in reset", s_axi_awaddr, edge_name(cycle)),
             "core reset handshake");
      if (s_axi_wvalid && s_axi_wready)
        fail($sformatf("W handshake (data %h) at %s, with the core in reset", s_axi_wdata, edge_name(cycle)),
             "core reset handshake");
      if (s_axi_arvalid && s_axi_arready)
        fail($sformatf("AR handshake (address %h) at %s, with the core in reset", s_axi_araddr, edge_name(cycle)),
             "core reset handshake");
    end

    // one transfer at a time, one handshake on each of its channels
    if ((s_axi_bvalid || s_axi_rvalid) && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("ready high while a response is pending (awready %b, wready %b, arready %b)",
                     s_axi_awready, s_axi_wready, s_axi_arready), "ready in response");
    if (s_axi_awvalid && s_axi_awready) begin
      if (aw_taken != 0 || ar_taken != 0)
        fail("write address taken while another transfer is served", "one transfer");
      aw_taken++;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      if (w_taken != 0 || ar_taken != 0)
        fail("write data taken while another transfer is served", "one transfer");
      w_taken++;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      if (ar_taken != 0 || aw_taken != 0 || w_taken != 0)
        fail("read address taken while another transfer is served", "one transfer");
      ar_taken++;
    end
    if (s_axi_bvalid && s_axi_bready) begin
      if (aw_taken != 1 || w_taken != 1)
        fail($sformatf("write response after %0d address and %0d data handshakes", aw_taken, w_taken), "one transfer");
      aw_taken = 0;
      w_taken  = 0;
    end
    if (s_axi_rvalid && s_axi_rready) begin
      if (ar_taken != 1)
        fail($sformatf("read data after %0d address handshakes", ar_taken), "one transfer");
      ar_taken = 0;
    end

    b_held      = s_axi_bvalid && !s_axi_bready;
    b_held_resp = s_axi_bresp;
    r_held      = s_axi_rvalid && !s_axi_rready;
    r_held_beat = {s_axi_rresp, s_axi_rdata};
  end
end

// ============================================================================
// Host access
// ============================================================================

function automatic void judge_request();
  string access;
  if (request_kind == REQUEST_READ)
    access = $sformatf("read of %h", request_addr);
  else
    access = $sformatf("write of %h to %h", request_data, request_addr);
  if (request_check == CHECK_NONE)
    return;
  if (result_status != AXI_DONE) begin
    fail({access, " lost to a host reset"});
    return;
  end
  case (request_check)
    CHECK_OKAY, CHECK_VALUE:
      if (result_resp !== OKAY)
        fail($sformatf("%s answered %b, expected OKAY", access, result_resp), "okay");
      else if (request_check == CHECK_VALUE && result_data !== request_expected)
        fail($sformatf("%s at %h reads %h, expected %h", request_what, request_addr, result_data, request_expected),
             request_what);
      else if (request_kind == REQUEST_READ && unknown(result_data))
        fail($sformatf("%s gave %h", access, result_data), "unknown read");
    CHECK_SLVERR:
      if (result_resp !== SLVERR || (request_kind == REQUEST_READ && result_data !== 32'h0))
        fail($sformatf("%s (%s) answered %b with %h, expected SLVERR%s", access, request_what, result_resp,
                       result_data, (request_kind == REQUEST_READ) ? " with zero" : ""), {"slverr ", request_what});
    default:
      ;
  endcase
endfunction

task automatic post_request(input int kind, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int check, input logic [31:0] expected, input string what);
  request_kind     = kind;
  request_addr     = addr;
  request_data     = data;
  request_strb     = strb;
  request_order    = AXI_TOGETHER;
  request_lag      = 0;
  request_check    = check;
  request_expected = expected;
  request_what     = what;
  requests_posted++;
  wait (requests_served == requests_posted);
endtask

task automatic write_word(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp);
  post_request(REQUEST_WRITE, addr, data, strb, CHECK_DONE, 32'h0, "");
  resp = result_resp;
endtask

task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
  post_request(REQUEST_WRITE, addr, data, 4'hF, CHECK_OKAY, 32'h0, "");
endtask

// Bind no output of these tasks to an array element. Icarus 13 writes it
// to another element when the index is an automatic variable.
task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
  post_request(REQUEST_READ, addr, 32'h0, 4'h0, CHECK_OKAY, 32'h0, "");
  data = result_data;
endtask

task automatic expect_reg(input logic [15:0] addr, input logic [31:0] expected, input string what);
  post_request(REQUEST_READ, addr, 32'h0, 4'h0, CHECK_VALUE, expected, what);
endtask

task automatic expect_write_error(input logic [15:0] addr, input logic [31:0] data, input string what);
  post_request(REQUEST_WRITE, addr, data, 4'hF, CHECK_SLVERR, 32'h0, what);
endtask

task automatic expect_read_error(input logic [15:0] addr, input string what);
  post_request(REQUEST_READ, addr, 32'h0, 4'h0, CHECK_SLVERR, 32'h0, what);
endtask

task automatic read_status(output logic [31:0] status);
  read_reg(REG_STATUS, status);
endtask

task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input longint limit,
                           input string what, output logic [31:0] status);
  longint start;
  start = cycle;
  forever begin
    read_status(status);
    if ((status & mask) === value)
      break;
    if (cycle - start > limit)
      abort_run($sformatf("STATUS %h after %0d cycles waiting for %s", status, limit, what));
  end
endtask

task automatic wait_blocks(input int blocks, input longint limit);
  logic [31:0] status;
  longint start;
  start = cycle;
  forever begin
    read_status(status);
    if (!unknown(status) && int'(status[31:16]) >= blocks && (status & (ST_LMS_BUSY | ST_ADAPT_ACTIVE)) == 0)
      break;
    if (cycle - start > limit)
      abort_run($sformatf("STATUS %h after %0d cycles waiting for %0d adaptation blocks", status, limit, blocks));
  end
  if (status[31:16] !== 16'(blocks))
    fail($sformatf("STATUS.BLOCKS is %0d, expected %0d", status[31:16], blocks));
endtask

task automatic check_identity();
  logic [31:0] id;
  read_reg(REG_ID, id);
  design_taps = int'(id[7:0]);
  if ((id & 32'hFFFF_FF00) !== ID_PREFIX || design_taps < 4 || design_taps > MAX_TAPS)
    fail($sformatf("ID reads %h, expected 4D5802nn with nn = EQ_TAPS from 4 to 12", id));
  else if (case_name != "" && design_taps != cfg_taps)
    abort_run($sformatf("the design has EQ_TAPS = %0d, case %s was made for %0d", design_taps, case_name, cfg_taps));
endtask

task automatic check_reset_values(input bit traffic);
  logic [31:0] status;
  expect_reg(REG_CTRL, 32'h0, "CTRL");
  expect_reg(REG_CMD, 32'h0, "CMD");
  expect_reg(REG_MU, RESET_MU, "MU");
  expect_reg(REG_NORM_GAIN, RESET_NORM_GAIN, "NORM_GAIN");
  expect_reg(REG_LOOP_DELAY, 32'h0, "LOOP_DELAY");
  read_status(status);
  if ((status & ~(traffic ? (ST_DP_BUSY | ST_FLAGS) : 32'h0)) !== 32'h0)
    fail($sformatf("STATUS reads %h after a core reset", status), "STATUS");
  if (!traffic)
    expect_reg(REG_SYM_COUNT, 32'h0, "SYM_COUNT");
  for (int t = 0; t < design_taps; t++) begin
    expect_reg(SHADOW_TAPS + 16'(4 * t), (t == 0) ? UNITY_TAP : 32'h0, "shadow tap");
    expect_reg(ACTIVE_TAPS + 16'(4 * t), (t == 0) ? UNITY_TAP : 32'h0, "active tap");
  end
endtask

task automatic commit_taps();
  logic [31:0] active;
  write_reg(REG_CMD, CMD_COMMIT);
  for (int t = 0; t < cfg_taps; t++) begin
    read_reg(ACTIVE_TAPS + 16'(4 * t), active);
    if (active !== tap_mem[t][31:0])
      fail($sformatf("active tap %0d reads %h after CMD.COMMIT, expected %h", t, active, tap_mem[t][31:0]), "commit");
  end
endtask

task automatic load_gain_tables();
  for (int k = 0; k < GAIN_WORDS; k++)
    write_reg(GAIN_TABLES + 16'(4 * k), gain_mem[k][31:0]);
endtask

logic [31:0] gain_seen [GAIN_WORDS];

task automatic read_gain_tables();
  logic [31:0] word;
  for (int k = 0; k < GAIN_WORDS; k++) begin
    read_reg(GAIN_TABLES + 16'(4 * k), word);
    gain_seen[k] = word;
  end
endtask

task automatic prepare_case(input logic [31:0] ctrl, input bit load_gains);
  write_reg(REG_CTRL, 32'h0);
  write_reg(REG_MU, cfg_mu);
  write_reg(REG_NORM_GAIN, cfg_norm);
  write_reg(REG_LOOP_DELAY, cfg_delay);
  for (int t = 0; t < cfg_taps; t++)
    write_reg(SHADOW_TAPS + 16'(4 * t), tap_mem[t][31:0]);
  commit_taps();
  if (load_gains)
    load_gain_tables();
  write_reg(REG_CTRL, ctrl);
endtask

// ============================================================================
// Stream control
// ============================================================================

task automatic set_source(input int mode, input int stop);
  @(negedge clk);
  sym_mode = mode;
  sym_stop = stop;
endtask

task automatic pause_source();
  @(negedge clk);
  sym_stop = sym_next + int'(sym_valid);
endtask

task automatic set_dac(input int mode);
  @(negedge clk);
  dac_mode   = mode;
  dac_run    = 0;
  dac_hold   = 0;
  dac_acc    = 0;
  dac_settle = 1'b1;
endtask

task automatic set_feedback(input int mode, input int delay, input int phase);
  @(negedge clk);
  fb_mode    = mode;
  loop_delay = delay;
  fb_phase   = phase;
  fb_due.delete();
  fb_pending.delete();
  fb_source.delete();
endtask

task automatic wait_delivered(input int count, input longint limit);
  longint start;
  start = cycle;
  while (delivered < count) begin
    @(negedge clk);
    if (cycle - start > limit)
      abort_run($sformatf("%0d of %0d samples delivered after %0d cycles", delivered, count, limit));
  end
endtask

task automatic wait_drained(input longint limit);
  longint start;
  start = cycle;
  @(negedge clk);
  while (sym_valid || sym_next < sym_stop || delivered < 3 * accepted) begin
    @(negedge clk);
    if (cycle - start > limit)
      abort_run($sformatf("%0d of %0d samples delivered, %0d symbols to go, after %0d cycles",
                          delivered, 3 * accepted, sym_stop - sym_next, limit));
  end
endtask

task automatic wait_cycles(input int count);
  repeat (count) @(negedge clk);
endtask

task automatic start_checks(input bit latency);
  @(negedge clk);
  check_values  = 1'b1;
  check_latency = latency;
endtask

// ============================================================================
// Resets
// ============================================================================

longint core_fall_cycle = 0;

// Both ports are low from time zero, so the first reset starts from the
// power-up state.
task automatic initial_reset();
  fork
    begin
      #(CORE_RESET_CYCLES * period_ps / 1000.0);
      rst_n = 1'b1;
    end
    begin
      #(2 * HOST_RESET_CYCLES * period_ps / 1000.0);
      rst_axi_n = 1'b1;
    end
  join
  first_access(REG_ID, 32'h0, 1'b0, "ID after the power-up reset");
endtask

// Assert a quarter period after a rising edge of clk, for exactly the
// given number of clk periods.
task automatic core_reset(input int cycles);
  @(posedge clk);
  #(period_ps / 4000.0);
  rst_n = 1'b0;
  core_fall_cycle = cycle;
  #(cycles * period_ps / 1000.0);
  rst_n = 1'b1;
endtask

task automatic host_reset(input int axi_cycles);
  @(posedge clk);
  #(period_ps / 4000.0);
  rst_axi_n = 1'b0;
  #(2 * axi_cycles * period_ps / 1000.0);
  rst_axi_n = 1'b1;
endtask

task automatic both_reset();
  @(posedge clk);
  #(period_ps / 4000.0);
  rst_n = 1'b0;
  rst_axi_n = 1'b0;
  core_fall_cycle = cycle;
  fork
    #(CORE_RESET_CYCLES * period_ps / 1000.0) rst_n = 1'b1;
    #(2 * HOST_RESET_CYCLES * period_ps / 1000.0) rst_axi_n = 1'b1;
  join
endtask

// Present a read in the first clk_axi cycle after the port rose and
// expect it to complete normally. The ID is compared by pattern only.
task automatic first_access(input logic [15:0] addr, input logic [31:0] expected, input bit compare, input string what);
  logic [31:0] data;
  logic [1:0]  resp;
  int          status;
  @(posedge clk_axi);
  @(negedge clk);
  axi_drive_time = $realtime;
  axi_read(addr, data, resp, status);
  if (status != AXI_DONE || resp !== OKAY)
    fail($sformatf("first access after reset (%s) answered %b", what, resp), "first access");
  else if (compare && data !== expected)
    fail($sformatf("first access after reset (%s) reads %h, expected %h", what, data, expected), "first access");
  else if (!compare && addr == REG_ID && (data & 32'hFFFF_FF00) !== ID_PREFIX)
    fail($sformatf("first access after reset (%s) reads %h", what, data), "first access");
endtask

// ============================================================================
// Update arithmetic
// ============================================================================

logic [31:0] model_gain    [GAIN_WORDS];
logic [31:0] model_ref     [CAPTURE_WORDS];
logic [31:0] model_fb      [CAPTURE_WORDS];
int          update_entry  [$];
logic [31:0] update_value  [$];
logic [31:0] history       [];
int          history_start [GAIN_WORDS + 1];
int          history_mark  [GAIN_WORDS];
bit          model_trusted = 1'b0;

function automatic longint sat16(longint value);
  if (value > 32767)
    return 32767;
  if (value < -32768)
    return -32768;
  return value;
endfunction

function automatic int bin_of(logic [31:0] word);
  int in_phase;
  int quadrature;
  int larger;
  int smaller;
  in_phase   = int'($signed(word[15:0]));
  quadrature = int'($signed(word[31:16]));
  in_phase   = (in_phase < 0) ? -in_phase : in_phase;
  quadrature = (quadrature < 0) ? -quadrature : quadrature;
  larger     = (in_phase > quadrature) ? in_phase : quadrature;
  smaller    = (in_phase > quadrature) ? quadrature : in_phase;
  larger     = (larger + smaller / 2) / 64;
  return (larger > 255) ? 255 : larger;
endfunction

// One adaptation block over model_ref and model_fb, from model_gain and
// the reset state of the dither register. The dither words are taken as
// unsigned, which makes the expected update p / 2^s.
function automatic void run_update_model(int mu_shift, logic [31:0] norm);
  logic [31:0] lfsr;
  longint      g_i;
  longint      g_q;
  lfsr = LFSR_SEED;
  g_i  = longint'($signed(norm[15:0]));
  g_q  = longint'($signed(norm[31:16]));
  update_entry.delete();
  update_value.delete();
  for (int k = 0; k < GAIN_WORDS; k++) begin
    update_entry.push_back(k);
    update_value.push_back(model_gain[k]);
  end

  for (int n = 0; n < CAPTURE_WORDS; n++) begin
    longint x_i;
    longint x_q;
    longint u_i;
    longint u_q;
    longint e_i;
    longint e_q;
    longint r_i;
    longint r_q;
    x_i = longint'($signed(model_ref[n][15:0]));
    x_q = longint'($signed(model_ref[n][31:16]));
    u_i = 4 * longint'($signed(model_fb[n][15:0]));
    u_q = 4 * longint'($signed(model_fb[n][31:16]));
    e_i = sat16(x_i - ((g_i * u_i - g_q * u_q + 8192) >>> 14));
    e_q = sat16(x_q - ((g_i * u_q + g_q * u_i + 8192) >>> 14));
    r_i = longint'(lfsr[15:0]) <<< mu_shift;
    r_q = longint'(lfsr[31:16]) <<< mu_shift;

    for (int m = 0; m < 4; m++) begin
      logic [31:0] past;
      longint      p_i;
      longint      p_q;
      longint      v_i;
      longint      v_q;
      int          entry;
      past  = (n >= m) ? model_ref[n - m] : 32'h0;
      p_i   = e_i * longint'($signed(past[15:0])) + e_q * longint'($signed(past[31:16]));
      p_q   = e_q * longint'($signed(past[15:0])) - e_i * longint'($signed(past[31:16]));
      entry = 256 * m + bin_of(past);
      v_i   = sat16(longint'($signed(model_gain[entry][15:0])) + ((p_i + r_i) >>> (16 + mu_shift)));
      v_q   = sat16(longint'($signed(model_gain[entry][31:16])) + ((p_q + r_q) >>> (16 + mu_shift)));
      model_gain[entry] = {v_q[15:0], v_i[15:0]};
      update_entry.push_back(entry);
      update_value.push_back(model_gain[entry]);
    end

    lfsr = (lfsr >> 1) ^ (lfsr[0] ? LFSR_TAPS : 32'h0);
  end

  // values of each entry in order, entry after entry
  for (int k = 0; k <= GAIN_WORDS; k++)
    history_start[k] = 0;
  foreach (update_entry[i])
    history_start[update_entry[i] + 1]++;
  for (int k = 0; k < GAIN_WORDS; k++) begin
    history_start[k + 1] += history_start[k];
    history_mark[k] = history_start[k];
  end
  history = new[update_entry.size()];
  foreach (update_entry[i]) begin
    history[history_mark[update_entry[i]]] = update_value[i];
    history_mark[update_entry[i]]++;
  end
  for (int k = 0; k < GAIN_WORDS; k++)
    history_mark[k] = history_start[k];
endfunction

// A read during a walk must give a value that the entry held, and never
// one older than an earlier read gave.
function automatic bit history_accepts(int entry, logic [31:0] value);
  for (int k = history_mark[entry]; k < history_start[entry + 1]; k++)
    if (history[k] === value) begin
      history_mark[entry] = k;
      return 1'b1;
    end
  return 1'b0;
endfunction

// The bench's own arithmetic must reproduce the case before it is used to
// judge reads and resets in the middle of a walk.
task automatic check_update_model();
  int differing;
  for (int k = 0; k < GAIN_WORDS; k++)
    model_gain[k] = gain_mem[k][31:0];
  for (int n = 0; n < CAPTURE_WORDS; n++) begin
    model_ref[n] = ref_mem[n][31:0];
    model_fb[n]  = fb_mem[n][31:0];
  end
  run_update_model(int'(cfg_mu[3:0]), cfg_norm);
  differing = 0;
  for (int k = 0; k < GAIN_WORDS; k++)
    if (model_gain[k] != gain_after_mem[k][31:0])
      differing++;
  model_trusted = (differing == 0);
  if (!model_trusted)
    fail($sformatf("the bench's update arithmetic gives %0d entries that differ from gain_after.hex", differing));
endtask

// ============================================================================
// Captures
// ============================================================================

logic [31:0] ref_seen [CAPTURE_WORDS];
logic [31:0] fb_seen  [CAPTURE_WORDS];
int          loop_excluded = 0;

task automatic read_captures();
  logic [31:0] word;
  for (int n = 0; n < CAPTURE_WORDS; n++) begin
    read_reg(REF_CAPTURE + 16'(4 * n), word);
    ref_seen[n] = word;
  end
  for (int n = 0; n < CAPTURE_WORDS; n++) begin
    read_reg(FB_CAPTURE + 16'(4 * n), word);
    fb_seen[n] = word;
  end
endtask

function automatic bit reference_matches(int mark);
  if (mark < 0 || mark + CAPTURE_WORDS > delivered)
    return 1'b0;
  for (int n = 0; n < CAPTURE_WORDS; n++)
    if (ref_seen[n] !== sample_word[mark + n])
      return 1'b0;
  return 1'b1;
endfunction

// Find the marked sample of a capture with the predistorter in bypass,
// where the reference equals the DAC stream. The command can mark no sample
// that left the DAC before its write was taken, and none after the first
// sample of a symbol accepted once the command was answered.
function automatic int find_mark(string label, bit segment, longint command_cycle, longint response_cycle);
  int low;
  int high;
  int first_segment;
  int second_segment;
  low = -1;
  for (int j = 0; j < delivered; j++)
    if (sample_cycle[j] > command_cycle) begin
      low = j;
      break;
    end
  high = delivered;
  for (int k = 0; k < accepted; k++)
    if (symbol_cycle[k] > response_cycle) begin
      high = 3 * k;
      break;
    end
  if (low < 0) begin
    fail($sformatf("capture %s: no sample left the DAC after the command", label));
    return -1;
  end

  if (!segment) begin
    for (int m = low; m <= high; m++)
      if (reference_matches(m))
        return m;
    fail($sformatf("capture %s: the reference capture matches no DAC sample %0d to %0d that the command could mark",
                   label, low, high));
    return -1;
  end

  first_segment = next_segment_start((low + 2) / 3);
  if (first_segment < 0) begin
    fail($sformatf("capture %s: no segment start after the command", label));
    return -1;
  end
  if (reference_matches(3 * first_segment))
    return 3 * first_segment;
  second_segment = next_segment_start(first_segment + 1);
  if (second_segment >= 0 && symbol_cycle[first_segment] <= response_cycle && reference_matches(3 * second_segment))
    return 3 * second_segment;
  fail($sformatf("capture %s: the reference capture does not start at the first sample of segment-start symbol %0d",
                 label, first_segment));
  return -1;
endfunction

// The feedback capture holds the first feedback sample that arrived at
// least T cycles after the marked sample's handshake, and the next 1,023.
function automatic void check_feedback_capture(string label, int mark, int delay);
  longint handshake;
  int     first;
  int     wrong;
  int     late;
  handshake = sample_cycle[mark];
  first = -1;
  foreach (fb_arrival[i])
    if (fb_arrival[i] >= handshake + delay) begin
      first = i;
      break;
    end
  if (first < 0 || first + CAPTURE_WORDS > fb_arrival.size()) begin
    fail($sformatf("capture %s: the bench drove too few feedback samples after the mark", label));
    return;
  end

  wrong = 0;
  for (int n = 0; n < CAPTURE_WORDS; n++)
    if (fb_seen[n] !== fb_word_log[first + n]) begin
      if (wrong < 3)
        fail($sformatf("capture %s: feedback word %0d is %s, expected %s (arrived in cycle %0d)",
                       label, n, show(fb_seen[n]), show(fb_word_log[first + n]), fb_arrival[first + n]), "fb capture");
      wrong++;
    end
  if (wrong > 0)
    fail($sformatf("capture %s: %0d of %0d feedback words wrong", label, wrong, CAPTURE_WORDS));

  // programmed alignment against the loop model
  if (fb_sample[first] < 0)
    return;
  late = 0;
  for (int n = 0; n < CAPTURE_WORDS; n++)
    late += int'(fb_late_log[first + n]);
  if (fb_sample[first] != mark) begin
    loop_excluded++;
    note($sformatf("capture %s: the loop model delayed feedback near the mark, alignment of this capture not judged", label));
    return;
  end
  wrong = 0;
  for (int n = 0; n < CAPTURE_WORDS; n++)
    if (!fb_late_log[first + n] && fb_seen[n] !== capture_word(loop_sample(sample_word[mark + n])))
      wrong++;
  if (wrong > 0)
    fail($sformatf("capture %s: %0d feedback words are not the loop image of DAC sample mark + n", label, wrong));
  $display("capture %s: mark at sample %0d, handshake cycle %0d, T = %0d, %0d of 1024 pairs excluded for delayed feedback",
           label, mark, handshake, delay, late);
endfunction

task automatic check_reference_against_case(input string label, input int mark);
  int wrong;
  wrong = 0;
  for (int n = 0; n < CAPTURE_WORDS; n++)
    if (mark + n < 3 * cfg_symbols && ref_seen[n] !== dac_mem[mark + n][31:0])
      wrong++;
  if (wrong > 0)
    fail($sformatf("capture %s: %0d reference words differ from the expected DAC stream", label, wrong));
endtask

// Arm one capture, wait for it, pause the stream and read both captures
// back. The predistorter must be in bypass.
task automatic run_capture(input string label, input logic [31:0] ctrl, input bit segment, input int delay,
                           input int dac_during, input int dac_after, output int mark);
  logic [31:0] status;
  logic [1:0]  resp;
  longint      command_cycle;
  longint      response_cycle;
  int          resume;

  write_reg(REG_LOOP_DELAY, 32'(delay));
  write_reg(REG_CTRL, ctrl | (segment ? CTRL_TRIG_SEG : 32'h0));
  set_dac(dac_during);
  write_word(REG_CMD, CMD_CAPTURE, 4'hF, resp);
  command_cycle  = axi_w_cycle;
  response_cycle = axi_b_cycle;
  if (resp !== OKAY)
    fail($sformatf("CMD.CAPTURE answered %b", resp));
  read_status(status);
  if ((status & (ST_CAPTURE_BUSY | ST_CAPTURE_DONE)) !== ST_CAPTURE_BUSY)
    fail($sformatf("capture %s: STATUS %h after CMD.CAPTURE, expected CAPTURE_BUSY set and CAPTURE_DONE clear", label, status));

  wait_status(ST_CAPTURE_DONE | ST_CAPTURE_BUSY, ST_CAPTURE_DONE, 200000, {"capture ", label}, status);
  resume = sym_stop;
  pause_source();
  set_dac(dac_after);
  wait_drained(20000);
  read_captures();

  mark = find_mark(label, segment, command_cycle, response_cycle);
  if (mark >= 0) begin
    check_feedback_capture(label, mark, delay);
    check_reference_against_case(label, mark);
  end
  set_source(sym_mode, resume);
endtask

// ============================================================================
// Run 1: sustained workload
// ============================================================================

task automatic test_workload();
  logic [31:0] status;
  int          steady;
  int          last;
  longint      span;
  load_case("workload", 1'b0);
  watchdog_cycles = 150000;
  initial_reset();
  check_identity();
  check_reset_values(1'b0);
  if ((cfg_ctrl & CTRL_DPD_EN) != 0)
    note("case workload enables the predistorter; samples after the first update are not compared");

  prepare_case(cfg_ctrl | CTRL_ADAPT_EN, 1'b1);
  set_feedback(FB_LOOP, (cfg_delay < 2) ? 2 : int'(cfg_delay), 0);
  set_dac(DAC_HIGH);
  start_checks(1'b1);
  $display("FIGURE workload_start_ns %0.1f", $realtime);
  set_source(SYM_FULL, cfg_symbols);

  // host polls STATUS while the stream runs
  while (delivered < 3 * cfg_symbols) begin
    read_status(status);
    wait_cycles(60);
    if (cycle > 120000)
      abort_run($sformatf("%0d of %0d samples delivered", delivered, 3 * cfg_symbols));
  end
  wait_drained(1000);
  $display("FIGURE workload_end_ns %0.1f", $realtime);

  // steady-state throughput from the tenth symbol on
  steady = 30;
  last   = delivered - 1;
  span   = sample_cycle[last] - sample_cycle[steady];
  $display("FIGURE cycles_per_sample %0.3f", real'(span) / real'(last - steady));
  if (span != 3 * (last - steady))
    fail($sformatf("samples %0d to %0d took %0d cycles, expected 3 a sample", steady, last, span));
  $display("FIGURE latency_cycles %0d", latency_worst);
  if (latency_checked != cfg_symbols)
    fail($sformatf("latency judged for %0d of %0d symbols", latency_checked, cfg_symbols));

  read_status(status);
  $display("workload: %0d adaptation blocks completed, %0d feedback samples delayed by the loop model",
           status[31:16], fb_late);
  if (status[31:16] === 16'h0 || unknown(status[31:16]))
    fail("no adaptation block completed during the workload");
  if ((status & ST_ADAPT_ACTIVE) !== ST_ADAPT_ACTIVE)
    fail($sformatf("STATUS %h with ADAPT_EN set, expected ADAPT_ACTIVE", status));
  expect_reg(REG_SYM_COUNT, 32'(cfg_symbols), "SYM_COUNT");
  write_reg(REG_CTRL, cfg_ctrl & ~CTRL_ADAPT_EN);
endtask

// ============================================================================
// Run 2: line rate with symbol gaps
// ============================================================================

task automatic test_linerate();
  logic [31:0] status;
  int          count;
  load_case("workload", 1'b0);
  count = (cfg_symbols < 900) ? cfg_symbols : 900;
  watchdog_cycles = 60000;
  initial_reset();
  check_identity();
  prepare_case(cfg_ctrl & ~CTRL_ADAPT_EN, (cfg_ctrl & CTRL_DPD_EN) != 0);
  set_dac(DAC_HIGH);
  start_checks(1'b1);

  @(negedge clk);
  sym_gap_percent = 4;
  sym_gap_max     = 80;
  set_source(SYM_RATE, count);
  wait_drained(50000);
  if (accepted != count || delivered != 3 * count)
    fail($sformatf("%0d symbols accepted and %0d samples delivered, expected %0d and %0d",
                   accepted, delivered, count, 3 * count));

  // nothing more may leave
  wait_cycles(300);
  if (delivered != 3 * count)
    fail($sformatf("%0d samples delivered after the stream ended, expected %0d", delivered, 3 * count));
  read_status(status);
  if ((status & ST_DP_BUSY) !== 32'h0)
    fail($sformatf("STATUS %h after the last sample left, expected DP_BUSY clear", status));
  expect_reg(REG_SYM_COUNT, 32'(count), "SYM_COUNT");
  if (latency_checked != count)
    fail($sformatf("latency judged for %0d of %0d symbols", latency_checked, count));
  $display("linerate: %0d symbols in %0d streams, worst latency %0d, latency by slot phase %0d %0d %0d",
           count, streams, latency_worst, latency_phase[0], latency_phase[1], latency_phase[2]);

  // samples held in the output buffer by a stalled DAC keep DP_BUSY set
  if (count < cfg_symbols) begin
    set_dac(DAC_LOW);
    set_source(SYM_FULL, count + 1);
    wait_cycles(80);
    read_status(status);
    if ((status & ST_DP_BUSY) !== ST_DP_BUSY || delivered != 3 * count)
      fail($sformatf("STATUS %h with %0d samples waiting for the DAC, expected DP_BUSY set", status, 3 * count + 3 - delivered));
    set_dac(DAC_HIGH);
    wait_drained(1000);
    read_status(status);
    if ((status & ST_DP_BUSY) !== 32'h0)
      fail($sformatf("STATUS %h after the waiting samples left, expected DP_BUSY clear", status));
  end

  paced_streams();
endtask

// The rest of the case in streams at the line rate, separated by gaps, into
// a paced DAC. Streams alternate between a DAC at 32.29 MS/s (a sample every
// 3.5615 cycles) and one at exactly three times the symbol rate, which is
// 124 ppm slower. Each stream starts from a random phase of the symbol
// accumulator, and the DAC's first strobe falls 0 to 3 cycles after the
// stream's first sample appears. The first two streams are fixed at the
// earliest DAC phase and at a symbol phase that leaves little reserve.
task automatic paced_streams();
  int     length;
  int     stream;
  int     paced;
  int     delay_min;
  int     delay_max;
  int     wait_min;
  int     locked_wait_min;
  string  rate;
  set_dac(DAC_PACED);
  start_pace_stream(0, 0);
  pace_check = 1'b1;
  stream    = 0;
  paced     = 0;
  delay_min = 1000;
  delay_max = -1;
  wait_min  = 1000;
  locked_wait_min = 1000;
  while (sym_next < cfg_symbols) begin
    length = (stream < 2) ? 300 : $urandom_range(320, 120);
    if (length > cfg_symbols - sym_next)
      length = cfg_symbols - sym_next;
    wait_cycles($urandom_range(200, 20));

    @(negedge clk);
    start_pace_stream(3 * sym_next, 3 * (sym_next + length));
    pace_locked    = (stream % 2 == 1);
    dac_step       = pace_locked ? 3 * 10762 : 3229;
    dac_period     = pace_locked ? 115000 : 11500;
    pace_lead      = (stream / 2) % 4;
    pace_remainder = (stream < 2) ? 3228 : $urandom_range(3228);
    sym_rate_acc    = (stream < 2) ? 18258 : $urandom_range(114999);
    sym_credit      = 0;
    sym_gap         = 0;
    sym_gap_percent = 0;
    sym_mode        = SYM_RATE;
    sym_stop        = sym_next + length;
    wait_drained(3 * 12 * length + 1000);
    if (delivered != pace_end)
      fail($sformatf("paced stream %0d: %0d samples delivered, expected %0d", stream, delivered, pace_end));

    // Both rates are quantized to whole cycles, so a symbol's delay counted
    // in strobes may differ by one between symbols. An empty strobe would
    // add a whole sample for every later symbol of the stream.
    if (stream_delay_max - stream_delay_min > 1)
      fail($sformatf("paced stream %0d: symbol delays of %0d to %0d strobes", stream, stream_delay_min, stream_delay_max));
    if (pace_locked)
      rate = "3 x 10.762 MS/s";
    else
      rate = "32.29 MS/s";
    $display("linerate: paced stream %0d at %s, symbols %0d to %0d, first sample taken %0d cycles after it appeared and the next two %0d or more, delay %0d to %0d strobes (%0d to %0d cycles), samples of later symbols waited %0d cycles or more",
             stream, rate, pace_first / 3, pace_end / 3 - 1, first_wait, stream_first_wait_min, stream_delay_min,
             stream_delay_max, stream_cycles_min, stream_cycles_max, stream_wait_min);
    if (stream_delay_min < delay_min) delay_min = stream_delay_min;
    if (stream_delay_max > delay_max) delay_max = stream_delay_max;
    if (!pace_locked && stream_wait_min < wait_min)
      wait_min = stream_wait_min;
    if (pace_locked && stream_wait_min < locked_wait_min)
      locked_wait_min = stream_wait_min;
    paced += length;
    stream++;
  end
  pace_check  = 1'b0;
  pace_locked = 1'b0;
  dac_step    = 3229;
  dac_period  = 11500;
  expect_reg(REG_SYM_COUNT, 32'(cfg_symbols), "SYM_COUNT");
  $display("FIGURE paced_streams %0d", stream);
  $display("FIGURE paced_symbols %0d", paced);
  $display("FIGURE paced_underflows %0d", underflows);
  $display("FIGURE paced_delay_strobes_min %0d", delay_min);
  $display("FIGURE paced_delay_strobes_max %0d", delay_max);
  $display("FIGURE paced_wait_cycles_min %0d", wait_min);
  $display("FIGURE paced_line_wait_cycles_min %0d", locked_wait_min);
endtask

// ============================================================================
// Run 3: random dac_ready with captures and the loop model
// ============================================================================

task automatic test_randready();
  int physical;
  int mark;
  load_case("workload", 1'b0);
  if ((cfg_ctrl & CTRL_DPD_EN) != 0)
    abort_run("case workload must leave the predistorter in bypass for the capture checks");
  watchdog_cycles = 400000;
  initial_reset();
  check_identity();
  prepare_case(32'h0, 1'b0);
  physical = 24 + int'(seed % 40);
  set_feedback(FB_LOOP, physical, 0);
  set_dac(DAC_RANDOM);
  start_checks(1'b0);
  set_source(SYM_FULL, cfg_symbols);
  wait_delivered(300, 20000);

  run_capture("1", 32'h0, 1'b0, physical,     DAC_GAPPED, DAC_RANDOM, mark);
  run_capture("2", 32'h0, 1'b1, physical - 1, DAC_RANDOM, DAC_RANDOM, mark);
  run_capture("3", 32'h0, 1'b0, physical - 2, DAC_GAPPED, DAC_RANDOM, mark);

  set_dac(DAC_RANDOM);
  wait_drained(100000);
  if (delivered != 3 * cfg_symbols)
    fail($sformatf("%0d samples delivered, expected %0d", delivered, 3 * cfg_symbols));
  expect_reg(REG_SYM_COUNT, 32'(cfg_symbols), "SYM_COUNT");
  $display("randready: loop delay %0d, %0d feedback samples delayed by the loop model, %0d captures not aligned for that reason",
           physical, fb_late, loop_excluded);
endtask

// ============================================================================
// Run 4: one adaptation block against the model
// ============================================================================

// A gain write that the host made after the block ended
int          late_entry = -1;
logic [31:0] late_value = 32'h0;

task automatic compare_update_results(input string label);
  int wrong;
  read_captures();
  wrong = 0;
  for (int n = 0; n < CAPTURE_WORDS; n++)
    if (ref_seen[n] !== ref_mem[n][31:0]) begin
      if (wrong < 3)
        fail($sformatf("%s: reference word %0d is %s, ref.hex has %s", label, n, show(ref_seen[n]), show(ref_mem[n][31:0])), "ref.hex");
      wrong++;
    end
  if (wrong > 0)
    fail($sformatf("%s: %0d reference words differ from ref.hex", label, wrong));
  wrong = 0;
  for (int n = 0; n < CAPTURE_WORDS; n++)
    if (fb_seen[n] !== fb_mem[n][31:0]) begin
      if (wrong < 3)
        fail($sformatf("%s: feedback word %0d is %s, fb.hex has %s", label, n, show(fb_seen[n]), show(fb_mem[n][31:0])), "fb.hex");
      wrong++;
    end
  if (wrong > 0)
    fail($sformatf("%s: %0d feedback words differ from fb.hex", label, wrong));
  check_feedback_capture(label, cfg_mark, int'(cfg_delay));

  read_gain_tables();
  if (late_entry >= 0) begin
    if (gain_seen[late_entry] !== late_value)
      fail($sformatf("%s: gain write answered OKAY after the block, entry %0d reads %s", label, late_entry,
                     show(gain_seen[late_entry])));
    gain_seen[late_entry] = gain_after_mem[late_entry][31:0];
  end
  wrong = 0;
  for (int k = 0; k < GAIN_WORDS; k++)
    if (gain_seen[k] !== gain_after_mem[k][31:0]) begin
      if (wrong < 3)
        fail($sformatf("%s: table %0d entry %0d is %s, gain_after.hex has %s", label, k / 256, k % 256,
                       show(gain_seen[k]), show(gain_after_mem[k][31:0])), "gain_after.hex");
      wrong++;
    end
  if (wrong > 0)
    fail($sformatf("%s: %0d gain entries differ from gain_after.hex", label, wrong));
endtask

task automatic start_lms_block(input bit load_gains, input bit compare);
  logic [31:0] status;
  prepare_case((cfg_ctrl & ~CTRL_ADAPT_EN) | CTRL_TRIG_SEG, load_gains);
  write_reg(REG_CMD, CMD_ADAPT);
  read_status(status);
  if ((status & (ST_ADAPT_ACTIVE | ST_CAPTURE_BUSY)) !== (ST_ADAPT_ACTIVE | ST_CAPTURE_BUSY))
    fail($sformatf("STATUS %h after CMD.ADAPT, expected ADAPT_ACTIVE and CAPTURE_BUSY", status));
  set_feedback(FB_LOOP, int'(cfg_delay), 0);
  set_dac(DAC_PACED);
  start_checks(1'b0);
  check_values = compare;
  set_source(SYM_FULL, cfg_symbols);
endtask

task automatic test_lms();
  load_case("lms", 1'b1);
  watchdog_cycles = 120000;
  initial_reset();
  check_identity();
  if (next_segment_start(0) < 0 || 3 * next_segment_start(0) != cfg_mark)
    fail($sformatf("case lms marks sample %0d, its first segment start is symbol %0d", cfg_mark, next_segment_start(0)));
  start_lms_block(1'b1, 1'b1);
  wait_blocks(1, 60000);
  wait_drained(20000);
  compare_update_results("lms");
  expect_reg(REG_SYM_COUNT, 32'(cfg_symbols), "SYM_COUNT");
endtask

// ============================================================================
// Run 5: bit-exact datapath cases
// ============================================================================

task automatic run_case(input string name, input int source, input int dac, input bit latency, input bit first);
  logic [31:0] status;
  load_case(name, 1'b0);
  if (first) begin
    initial_reset();
  end else begin
    core_reset(CORE_RESET_CYCLES);
    first_access(REG_MU, RESET_MU, 1'b1, "MU after a core reset");
  end
  check_identity();
  prepare_case(cfg_ctrl & ~CTRL_ADAPT_EN, (cfg_ctrl & CTRL_DPD_EN) != 0);
  set_dac(dac);
  start_checks(latency);
  set_source(source, cfg_symbols);
  wait_drained(40000);
  if (delivered != 3 * cfg_symbols)
    fail($sformatf("case %s: %0d samples delivered, expected %0d", name, delivered, 3 * cfg_symbols));
  read_status(status);
  if ((status & ST_DP_BUSY) !== 32'h0)
    fail($sformatf("case %s: STATUS %h after the last sample left", name, status));
  expect_reg(REG_SYM_COUNT, 32'(cfg_symbols), "SYM_COUNT");
  $display("case %s: %0d samples compared", name, delivered);
endtask

task automatic test_cases();
  watchdog_cycles = 150000;
  run_case("basic", SYM_FULL,   DAC_HIGH,   1'b1, 1'b1);
  run_case("eq",    SYM_RANDOM, DAC_RANDOM, 1'b0, 1'b0);
  run_case("dpd",   SYM_RATE,   DAC_PACED,  1'b0, 1'b0);
endtask

// ============================================================================
// Run 6: feedback at the highest rate during captures
// ============================================================================

task automatic test_fbrate();
  int mark;
  load_case("workload", 1'b0);
  if ((cfg_ctrl & CTRL_DPD_EN) != 0)
    abort_run("case workload must leave the predistorter in bypass for the capture checks");
  watchdog_cycles = 300000;
  initial_reset();
  check_identity();
  prepare_case(32'h0, 1'b0);
  start_checks(1'b0);

  // loop image of a DAC taking a sample every third cycle
  set_feedback(FB_LOOP, int'(cfg_delay), 0);
  set_dac(DAC_THIRD);
  set_source(SYM_FULL, cfg_symbols);
  run_capture("loop at 38.33 MS/s", 32'h0, 1'b0, int'(cfg_delay), DAC_THIRD, DAC_THIRD, mark);

  // feedback every third cycle while the DAC stalls the datapath
  set_feedback(FB_PATTERN, 0, 1);
  run_capture("pattern, phase 1", 32'h0, 1'b1, 50, DAC_RANDOM, DAC_RANDOM, mark);
  set_feedback(FB_PATTERN, 0, 2);
  run_capture("pattern, phase 2, T = 4095", 32'h0, 1'b0, 4095, DAC_GAPPED, DAC_RANDOM, mark);

  set_feedback(FB_OFF, 0, 0);
  wait_drained(100000);
  if (delivered != 3 * cfg_symbols)
    fail($sformatf("%0d samples delivered, expected %0d", delivered, 3 * cfg_symbols));
endtask

// ============================================================================
// Run 7: standby
// ============================================================================

task automatic test_standby();
  logic [31:0] status;
  int          half;
  longint      standby_end;
  load_case("basic", 1'b0);
  watchdog_cycles = 40000;
  initial_reset();
  check_identity();
  prepare_case(cfg_ctrl & ~CTRL_ADAPT_EN, (cfg_ctrl & CTRL_DPD_EN) != 0);
  half = cfg_symbols / 2;
  set_dac(DAC_HIGH);
  start_checks(1'b1);
  set_source(SYM_FULL, half);
  wait_drained(20000);

  // no symbols, adaptation halted, the host polling
  wait_cycles(20);
  $display("FIGURE standby_start_ns %0.1f", $realtime);
  standby_end = cycle + 4000;
  while (cycle < standby_end) begin
    read_status(status);
    if ((status & ~ST_FLAGS) !== 32'h0)
      fail($sformatf("STATUS reads %h in standby, expected zero apart from the delay-event flags", status),
           "standby status");
  end
  $display("FIGURE standby_end_ns %0.1f", $realtime);

  // the stream resumes where it stopped
  set_source(SYM_FULL, cfg_symbols);
  wait_drained(20000);
  if (delivered != 3 * cfg_symbols || streams != 2)
    fail($sformatf("%0d samples in %0d streams, expected %0d in 2", delivered, streams, 3 * cfg_symbols));
  expect_reg(REG_SYM_COUNT, 32'(cfg_symbols), "SYM_COUNT");
endtask

// ============================================================================
// Run 8: resets
// ============================================================================

localparam int TRANSFER_REG_WRITE  = 0;
localparam int TRANSFER_REG_READ   = 1;
localparam int TRANSFER_GAIN_WRITE = 2;

localparam int RESET_CORE = 0;
localparam int RESET_HOST = 1;
localparam int RESET_BOTH = 2;

string reset_label [3] = '{"rst_n", "rst_axi_n", "both resets"};
string transfer_label [3] = '{"register write", "register read", "gain-table write"};

task automatic pulse_reset(input int kind);
  case (kind)
    RESET_CORE: core_reset(CORE_RESET_CYCLES);
    RESET_HOST: host_reset(HOST_RESET_CYCLES);
    default:    both_reset();
  endcase
endtask

task automatic transfer_under_test(input int transfer, input logic [15:0] addr, input logic [31:0] data,
                                   output logic [1:0] resp, output logic [31:0] rdata, output int status);
  rdata = 32'h0;
  if (transfer == TRANSFER_REG_READ)
    axi_read(addr, rdata, resp, status);
  else
    axi_write_ordered(addr, data, 4'hF, AXI_TOGETHER, 0, resp, status);
endtask

// Assert a reset in a chosen clk cycle of one host transfer and judge the
// outcome that the reset table allows. The access after the reset is
// presented in the first clk_axi cycle after the port rises.
task automatic reset_during_transfer(input int transfer, input int kind, input int offset);
  logic [15:0] addr;
  logic [31:0] old_value;
  logic [31:0] after;
  logic [31:0] data;
  logic [31:0] rdata;
  logic [31:0] seen;
  logic [1:0]  resp;
  int          status;
  int          presented;
  string       what;

  what = $sformatf("%s during a %s, cycle %0d", reset_label[kind], transfer_label[transfer], offset);
  case (transfer)
    TRANSFER_REG_WRITE:  addr = REG_LOOP_DELAY;
    TRANSFER_REG_READ:   addr = REG_NORM_GAIN;
    default:             addr = GAIN_TABLES + 16'(4 * $urandom_range(GAIN_WORDS - 1));
  endcase
  old_value = (transfer == TRANSFER_REG_WRITE) ? 32'($urandom_range(4095)) : $urandom;
  write_reg(addr, old_value);
  data = (transfer == TRANSFER_REG_WRITE) ? (old_value ^ 32'h0000_0A5A) : ~old_value;

  // A negative offset asserts the reset before the transfer is presented.
  presented = axi_transfers;
  fork
    begin
      repeat ((offset < 0) ? -offset : 0) @(posedge clk);
      transfer_under_test(transfer, addr, data, resp, rdata, status);
    end
    begin
      if (offset >= 0) begin
        wait (axi_transfers > presented);
        repeat (offset) @(posedge clk);
      end
      pulse_reset(kind);
    end
  join

  // first access, then the outcome
  @(posedge clk_axi);
  @(negedge clk);
  axi_drive_time = $realtime;
  read_reg(addr, after);

  if (status == AXI_DONE && resp !== OKAY && resp !== SLVERR)
    fail($sformatf("%s: response %b", what, resp));
  if (status == AXI_DONE && resp === SLVERR && rdata !== 32'h0)
    fail($sformatf("%s: read answered SLVERR with %h", what, rdata));

  case (transfer)
    TRANSFER_REG_WRITE: begin
      if (kind == RESET_HOST) begin
        if (after !== old_value && after !== data)
          fail($sformatf("%s: LOOP_DELAY reads %h, expected %h or %h", what, after, old_value, data));
      end else if (!(after === 32'h0 || (resp === OKAY && status == AXI_DONE && after === data)))
        fail($sformatf("%s: LOOP_DELAY reads %h after the core reset, response %b", what, after, resp));
    end
    TRANSFER_REG_READ: begin
      seen = rdata;
      if (kind == RESET_HOST) begin
        if (after !== old_value)
          fail($sformatf("%s: NORM_GAIN reads %h after a host reset, expected %h", what, after, old_value));
      end else begin
        if (status == AXI_DONE && resp === OKAY && seen !== old_value && seen !== RESET_NORM_GAIN)
          fail($sformatf("%s: read gave %h, expected %h or the reset value", what, seen, old_value));
        if (after !== RESET_NORM_GAIN)
          fail($sformatf("%s: NORM_GAIN reads %h after the core reset", what, after));
      end
    end
    default: begin
      if (status == AXI_DONE && resp === OKAY && after !== data)
        fail($sformatf("%s: write answered OKAY, entry reads %h, expected %h", what, after, data));
      else if (status == AXI_DONE && resp === SLVERR && kind == RESET_HOST && after !== old_value)
        fail($sformatf("%s: write answered SLVERR, entry reads %h, expected the old %h", what, after, old_value));
      // A write that a core reset meets may already have reached the table.
      else if (status == AXI_DONE && resp === SLVERR && after !== old_value && after !== data)
        fail($sformatf("%s: write answered SLVERR, entry reads %h, expected %h or %h", what, after, old_value, data));
      else if (status != AXI_DONE && after !== old_value && after !== data)
        fail($sformatf("%s: entry reads %h, expected %h or %h", what, after, old_value, data));
    end
  endcase
endtask

task automatic sweep_transfer(input int transfer, input int kind);
  logic [1:0]  resp;
  logic [31:0] rdata;
  int          status;
  int          span;
  logic [15:0] addr;
  addr = (transfer == TRANSFER_REG_READ) ? REG_NORM_GAIN : (transfer == TRANSFER_REG_WRITE) ? REG_LOOP_DELAY : GAIN_TABLES;

  // length of an undisturbed transfer in clk cycles
  transfer_under_test(transfer, addr, 32'h0000_0123, resp, rdata, status);
  span = int'((transfer == TRANSFER_REG_READ ? axi_r_cycle : axi_b_cycle) - axi_presented) + 1;
  // The host side learns of a core reset some cycles after its port falls,
  // so a core reset is also started up to ten cycles ahead of the request.
  for (int offset = (kind == RESET_CORE) ? -10 : 0; offset <= span + 1; offset++)
    reset_during_transfer(transfer, kind, offset);
  $display("resets: %s swept over the %0d cycles of a %s", reset_label[kind], span, transfer_label[transfer]);
endtask

// Gain entries and capture words written before a core reset are read back
// after it.
logic [31:0] kept_gain [16];
logic [31:0] kept_ref  [16];
logic [31:0] kept_fb   [16];

task automatic remember_memories();
  logic [31:0] word;
  for (int k = 0; k < 16; k++) begin
    kept_gain[k] = $urandom;
    write_reg(GAIN_TABLES + 16'(4 * (64 * k + 7)), kept_gain[k]);
    read_reg(REF_CAPTURE + 16'(4 * (64 * k + 3)), word);
    kept_ref[k] = word;
    read_reg(FB_CAPTURE + 16'(4 * (64 * k + 3)), word);
    kept_fb[k] = word;
  end
endtask

task automatic check_memories_kept(input string what);
  for (int k = 0; k < 16; k++) begin
    expect_reg(GAIN_TABLES + 16'(4 * (64 * k + 7)), kept_gain[k], {"gain entry after ", what});
    expect_reg(REF_CAPTURE + 16'(4 * (64 * k + 3)), kept_ref[k], {"reference word after ", what});
    expect_reg(FB_CAPTURE + 16'(4 * (64 * k + 3)), kept_fb[k], {"feedback word after ", what});
  end
endtask

// Host polls STATUS until told to stop, and tolerates the reset outcomes.
bit polling = 1'b0;

task automatic poll_through_reset();
  logic [31:0] data;
  logic [1:0]  resp;
  int          status;
  while (polling) begin
    if (!rst_axi_n) begin
      @(negedge clk);
      continue;
    end
    axi_read(REG_STATUS, data, resp, status);
    if (status == AXI_DONE && resp === SLVERR && data !== 32'h0)
      fail($sformatf("STATUS read answered SLVERR with %h", data));
    if (status == AXI_DONE && resp !== OKAY && resp !== SLVERR)
      fail($sformatf("STATUS read answered %b", resp));
  end
endtask

// Host reset and both resets in traffic, on the workload case. A capture
// first fills the capture memories with known words.
task automatic host_and_both_resets_in_traffic();
  logic [31:0] status;
  logic [31:0] values [4];
  load_case("workload", 1'b0);
  core_reset(CORE_RESET_CYCLES);
  first_access(REG_CTRL, 32'h0, 1'b1, "CTRL after a core reset");
  prepare_case(32'h0, 1'b0);
  set_feedback(FB_LOOP, 9, 0);
  set_dac(DAC_PACED);
  start_checks(1'b0);
  set_source(SYM_FULL, cfg_symbols);
  write_reg(REG_LOOP_DELAY, 32'd9);
  write_reg(REG_CMD, CMD_CAPTURE);
  wait_status(ST_CAPTURE_DONE, ST_CAPTURE_DONE, 20000, "the capture before the resets", status);
  remember_memories();

  values = '{CTRL_TRIG_SEG, 32'h5, 32'hBEEF_0123, 32'd300};
  write_reg(REG_CTRL, values[0]);
  write_reg(REG_MU, values[1]);
  write_reg(REG_NORM_GAIN, values[2]);
  write_reg(REG_LOOP_DELAY, values[3]);

  // the datapath must not notice a host reset
  polling = 1'b1;
  fork
    poll_through_reset();
    begin
      wait_cycles($urandom_range(40));
      host_reset(HOST_RESET_CYCLES);
      polling = 1'b0;
    end
  join
  first_access(REG_NORM_GAIN, values[2], 1'b1, "NORM_GAIN after a host reset in traffic");
  expect_reg(REG_CTRL, values[0], "CTRL after a host reset");
  expect_reg(REG_MU, values[1], "MU after a host reset");
  expect_reg(REG_LOOP_DELAY, values[3], "LOOP_DELAY after a host reset");
  for (int t = 0; t < cfg_taps; t++)
    expect_reg(ACTIVE_TAPS + 16'(4 * t), tap_mem[t][31:0], "active tap after a host reset");
  read_status(status);
  if ((status & ST_CAPTURE_DONE) !== ST_CAPTURE_DONE)
    fail($sformatf("STATUS %h after a host reset, CAPTURE_DONE was lost", status));
  wait_delivered(delivered + 300, 10000);

  // both together; the stream is held off until the taps are set again
  @(negedge clk);
  sym_resume = 1'b0;
  polling = 1'b1;
  fork
    poll_through_reset();
    begin
      wait_cycles($urandom_range(40));
      both_reset();
      polling = 1'b0;
    end
  join
  first_access(REG_MU, RESET_MU, 1'b1, "MU after both resets in traffic");
  check_reset_values(1'b0);
  check_memories_kept("both resets");
  prepare_case(32'h0, 1'b0);
  set_dac(DAC_HIGH);
  start_checks(1'b1);
  set_source(SYM_FULL, 200);
  wait_drained(10000);
  if (delivered != 600)
    fail($sformatf("%0d samples after both resets, expected 600", delivered));
  $display("resets: host reset and both resets in traffic");
endtask

// Core reset in traffic on the basic case, whose taps are the reset values,
// so that the symbol held through the reset restarts a stream that can be
// compared.
task automatic core_reset_in_traffic();
  load_case("basic", 1'b0);
  core_reset(CORE_RESET_CYCLES);
  first_access(REG_MU, RESET_MU, 1'b1, "MU after a core reset");
  if (!case_taps_are_reset_values() || (cfg_ctrl & CTRL_DPD_EN) != 0)
    abort_run("case basic must use the reset taps and bypass for the restart check");
  prepare_case(32'h0, 1'b0);
  write_reg(REG_MU, 32'h3);
  write_reg(REG_NORM_GAIN, 32'h1234_5678);
  write_reg(REG_LOOP_DELAY, 32'd77);
  write_reg(REG_CTRL, CTRL_TRIG_SEG);
  write_reg(SHADOW_TAPS + 16'h4, 32'h0001_0002);
  set_feedback(FB_OFF, 0, 0);
  set_dac(DAC_HIGH);
  start_checks(1'b1);
  set_source(SYM_FULL, cfg_symbols);
  wait_delivered(300, 10000);

  // reset with a symbol offered and the host polling; the source offers
  // symbol 0 again from the first cycle after the reset
  @(negedge clk);
  sym_resume = 1'b1;
  polling = 1'b1;
  fork
    poll_through_reset();
    begin
      wait_cycles($urandom_range(40));
      core_reset(CORE_RESET_CYCLES);
      polling = 1'b0;
    end
  join
  first_access(REG_MU, RESET_MU, 1'b1, "MU after a core reset in traffic");
  sym_resume = 1'b0;
  check_reset_values(1'b1);
  check_memories_kept("a core reset");

  wait_drained(20000);
  if (delivered != 3 * cfg_symbols)
    fail($sformatf("%0d samples after the restart, expected %0d", delivered, 3 * cfg_symbols));
  if (!symbol_first[0])
    fail("the first symbol after a core reset did not start a stream");
  expect_reg(REG_SYM_COUNT, 32'(cfg_symbols), "SYM_COUNT");
  $display("resets: core reset in traffic, stream restarted and compared");
endtask

// Wait for the given number of samples, then until the given number of
// cycles after a DAC handshake. With dac_ready high a handshake keeps one
// slot phase, so each offset starts a reset in a slot phase of its own.
task automatic wait_slot_phase(input int samples, input int offset);
  wait_delivered(samples, 20000);
  while (sample_cycle[delivered - 1] != cycle - 1)
    @(negedge clk);
  wait_cycles((offset < 0) ? offset + 3 : offset);
endtask

// The dpd case is cut by a core reset three times in mid-stream, each time
// in another slot phase, and started again from its first symbol. Its first
// samples need the predistorter's delay line and bins cleared by the reset.
// The last pass runs to the end with gaps in the stream and a random DAC.
task automatic predistorter_reset_in_traffic();
  logic [31:0] status;
  load_case("dpd", 1'b0);
  for (int pass = 0; pass < 4; pass++) begin
    core_reset(CORE_RESET_CYCLES);
    first_access(REG_MU, RESET_MU, 1'b1, "MU after a core reset");
    prepare_case(cfg_ctrl & ~CTRL_ADAPT_EN, pass == 0);
    set_feedback(FB_OFF, 0, 0);
    set_dac((pass == 3) ? DAC_RANDOM : DAC_HIGH);
    start_checks(pass < 3);
    @(negedge clk);
    sym_gap_percent = 6;
    sym_gap_max     = 60;
    set_source((pass == 3) ? SYM_RATE : SYM_FULL, cfg_symbols);
    if (pass < 3)
      wait_slot_phase(150 + 30 * pass, pass);
  end
  wait_drained(60000);
  sym_gap_percent = 0;
  if (delivered != 3 * cfg_symbols)
    fail($sformatf("%0d samples of case dpd after the last core reset, expected %0d", delivered, 3 * cfg_symbols));
  read_status(status);
  if ((status & ST_DP_BUSY) !== 32'h0)
    fail($sformatf("STATUS %h after the dpd case drained", status));
  $display("resets: case dpd restarted after three core resets in traffic and compared");
endtask

// A core reset cuts the workload case in each slot phase. A capture armed
// right after it, before any symbol, must store the first sample of the new
// stream as reference sample 0: nothing left over from before the reset may
// count as a sample entering the predistorter.
task automatic capture_after_reset_in_traffic();
  logic [31:0] status;
  logic [31:0] word;
  int          wrong;
  load_case("workload", 1'b0);
  if ((cfg_ctrl & CTRL_DPD_EN) != 0)
    abort_run("case workload must leave the predistorter in bypass for the capture checks");
  for (int pass = 0; pass < 4; pass++) begin
    core_reset(CORE_RESET_CYCLES);
    first_access(REG_MU, RESET_MU, 1'b1, "MU after a core reset");
    prepare_case(32'h0, 1'b0);
    set_feedback(FB_LOOP, int'(cfg_delay), 0);
    set_dac(DAC_HIGH);
    start_checks(1'b1);
    if (pass > 0) begin
      write_reg(REG_CMD, CMD_CAPTURE);
      read_status(status);
      if ((status & (ST_CAPTURE_BUSY | ST_DP_BUSY)) !== ST_CAPTURE_BUSY)
        fail($sformatf("STATUS %h after CMD.CAPTURE with no symbol, expected CAPTURE_BUSY alone", status));
    end
    set_source(SYM_FULL, (pass < 3) ? cfg_symbols : 360);
    if (pass > 0) begin
      wait_status(ST_CAPTURE_DONE, ST_CAPTURE_DONE, 20000, "the capture after a core reset", status);
      wrong = 0;
      for (int n = 0; n < CAPTURE_WORDS; n++) begin
        read_reg(REF_CAPTURE + 16'(4 * n), word);
        if (word !== dac_mem[n][31:0]) begin
          if (wrong < 3)
            fail($sformatf("reference word %0d after a core reset in slot phase %0d is %s, expected %s",
                           n, pass - 1, show(word), show(dac_mem[n][31:0])), "capture after reset");
          wrong++;
        end
      end
      $display("resets: capture armed after a core reset in traffic (pass %0d), %0d reference words wrong", pass, wrong);
    end
    set_feedback(FB_OFF, 0, 0);
    if (pass < 3)
      wait_slot_phase(120, pass - 1);
  end
  wait_drained(20000);
endtask

// transfers around a core reset pulse

localparam int STREAM_READ  = 0;
localparam int STREAM_WRITE = 1;

localparam int OUTCOME_OKAY   = 0;
localparam int OUTCOME_SLVERR = 1;
localparam int OUTCOME_EITHER = 2;

localparam logic [31:0] LOOP_DELAY_BEFORE = 32'h0000_05A5;

string stream_label [2] = '{"read", "write"};

// The outcome that a transfer must have around one core reset pulse, from
// the edge of its first handshake, that of its last request half, and the
// clk_axi edge after which its response was presented. A transfer meets the
// reset if its response is not yet presented at assertion edge 1, or if its
// first handshake is at assertion edge 1 or later but not after the release.
function automatic int required_outcome(int kind, longint first, longint last_half, longint presented,
                                        longint assertion, longint last_in_reset);
  bit meets;
  bit cleared_before_response;
  meets = (first < assertion && presented >= assertion) || (first >= assertion && first <= last_in_reset);
  cleared_before_response = presented >= assertion + CORE_RESET_EDGES && first <= last_in_reset;
  if (!meets)
    return OUTCOME_OKAY;
  if (cleared_before_response)
    return OUTCOME_SLVERR;
  if (kind == STREAM_WRITE && last_half >= assertion)
    return OUTCOME_SLVERR;
  return OUTCOME_EITHER;
endfunction

function automatic string outcome_name(int outcome);
  case (outcome)
    OUTCOME_OKAY:   return "OKAY";
    OUTCOME_SLVERR: return "SLVERR";
    default:        return "OKAY or SLVERR";
  endcase
endfunction

longint      stream_first     [$];
longint      stream_last_half [$];
longint      stream_presented [$];
logic [1:0]  stream_resp      [$];
logic [31:0] stream_word      [$];
int          stream_transfers = 0;
int          stream_required [3];

// Icarus 13 crashes on the size of a queue declared in a task, so the
// requests awaiting a response are kept here.
longint      pending_first [$];
longint      pending_half  [$];
logic [31:0] pending_word  [$];

// Requests are offered back to back until the given cycle: each read
// address, or each write's address and data together, is presented in the
// cycle after the one before was taken. The response readies stay high, so
// a response is taken at the first clk_axi edge that sees it.
task automatic offer_stream(input int kind, input logic [15:0] addr, input longint stop, output bit hung);
  bit          aw_done;
  bit          w_done;
  bit          open;
  bit          progress;
  int          idle;
  int          issued;
  longint      aw_edge;
  longint      w_edge;
  logic [31:0] written;

  stream_first.delete();
  stream_last_half.delete();
  stream_presented.delete();
  stream_resp.delete();
  stream_word.delete();
  pending_first.delete();
  pending_half.delete();
  pending_word.delete();
  hung    = 1'b0;
  idle    = 0;
  issued  = 0;
  aw_done = 1'b0;
  w_done  = 1'b0;
  aw_edge = 0;
  w_edge  = 0;

  s_axi_bready = 1'b1;
  s_axi_rready = 1'b1;
  if (kind == STREAM_READ) begin
    read_open     = 1'b1;
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
  end else begin
    write_open    = 1'b1;
    s_axi_awaddr  = addr;
    s_axi_wdata   = 32'h0000_0100;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
  end
  open = 1'b1;
  axi_transfers++;

  while (open || pending_first.size() > 0) begin
    @(posedge clk_axi);
    progress = 1'b0;

    // responses first, so that a request taken at the same edge, which the
    // monitor fails, is not paired with this response
    if ((kind == STREAM_READ) ? (s_axi_rvalid && s_axi_rready) : (s_axi_bvalid && s_axi_bready)) begin
      progress = 1'b1;
      if (pending_first.size() == 0) begin
        fail($sformatf("%s response with no %s request taken", stream_label[kind], stream_label[kind]), "stream order");
      end else begin
        stream_first.push_back(pending_first.pop_front());
        stream_last_half.push_back(pending_half.pop_front());
        stream_presented.push_back(cycle - 2);
        stream_resp.push_back((kind == STREAM_READ) ? s_axi_rresp : s_axi_bresp);
        written = pending_word.pop_front();
        stream_word.push_back((kind == STREAM_READ) ? s_axi_rdata : written);
      end
    end

    if (kind == STREAM_READ) begin
      if (s_axi_arvalid && s_axi_arready && open) begin
        pending_first.push_back(cycle);
        pending_half.push_back(cycle);
        pending_word.push_back(32'h0);
        open     = 1'b0;
        progress = 1'b1;
      end
    end else begin
      if (s_axi_awvalid && s_axi_awready && !aw_done) begin
        aw_done  = 1'b1;
        aw_edge  = cycle;
        progress = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready && !w_done) begin
        w_done   = 1'b1;
        w_edge   = cycle;
        progress = 1'b1;
      end
      if (open && aw_done && w_done) begin
        pending_first.push_back((aw_edge < w_edge) ? aw_edge : w_edge);
        pending_half.push_back((aw_edge > w_edge) ? aw_edge : w_edge);
        pending_word.push_back(s_axi_wdata);
        open = 1'b0;
      end
    end

    idle = progress ? 0 : idle + 1;
    if (idle > AXI_TIMEOUT) begin
      fail($sformatf("%s stream to %h: no handshake or response for %0d clk_axi cycles, %0d transfers awaiting a response",
                     stream_label[kind], addr, AXI_TIMEOUT, pending_first.size()), "stream hang");
      hung = 1'b1;
      break;
    end

    // the next request
    @(negedge clk);
    if (kind == STREAM_READ) begin
      if (!open && cycle < stop) begin
        open = 1'b1;
        axi_transfers++;
      end
      s_axi_arvalid = open;
    end else begin
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      if (!open && cycle < stop) begin
        issued++;
        s_axi_wdata   = 32'h0000_0100 + 32'(issued);
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
        aw_done       = 1'b0;
        w_done        = 1'b0;
        open          = 1'b1;
        axi_transfers++;
      end
    end
  end
  axi_drop();
  stream_transfers += stream_first.size();
endtask

// A hung port is cleared by a host reset, so that the run can go on.
task automatic clear_hung_port();
  axi_drop();
  host_reset(HOST_RESET_CYCLES);
  wait_cycles(8);
  @(posedge clk_axi);
  @(negedge clk);
  axi_drive_time = $realtime;
endtask

// Judge each transfer of a stream against the pulse that started at
// assertion edge 1 and was low for the given number of cycles. A register
// read gives its value before the reset or its reset value, and the value
// that the writes leave is returned.
function automatic logic [31:0] judge_stream(int kind, longint assertion, int low_cycles, logic [31:0] value_before,
                                             logic [31:0] reset_value, string label);
  longint      last_in_reset;
  int          required;
  logic [31:0] left;
  string       what;
  last_in_reset = assertion + low_cycles + CORE_RESET_EDGES - 1;
  left = reset_value;
  foreach (stream_first[i]) begin
    required = required_outcome(kind, stream_first[i], stream_last_half[i], stream_presented[i], assertion, last_in_reset);
    stream_required[required]++;
    what = $sformatf("%s: %s %0d of the stream, first handshake at %s, response presented after %s, answered %b",
                     label, stream_label[kind], i, edge_name(stream_first[i]), edge_name(stream_presented[i]),
                     stream_resp[i]);
    if (stream_resp[i] !== OKAY && stream_resp[i] !== SLVERR)
      fail({what, ", expected OKAY or SLVERR"}, "stream outcome");
    else if (required == OUTCOME_OKAY && stream_resp[i] !== OKAY)
      fail({what, ", expected OKAY, since it does not meet the core reset"}, "stream outcome");
    else if (required == OUTCOME_SLVERR && stream_resp[i] !== SLVERR)
      fail({what, ", expected SLVERR, since it meets the core reset"}, "stream outcome");
    else if (kind == STREAM_READ && stream_resp[i] === SLVERR && stream_word[i] !== 32'h0)
      fail($sformatf("%s with data %h, expected zero", what, stream_word[i]), "stream read data");
    else if (kind == STREAM_READ && stream_resp[i] === OKAY
             && stream_word[i] !== ((stream_first[i] > last_in_reset) ? reset_value : value_before))
      fail($sformatf("%s with data %h, expected %h", what, stream_word[i],
                     (stream_first[i] > last_in_reset) ? reset_value : value_before), "stream read data");
    if (kind == STREAM_WRITE && stream_resp[i] === OKAY)
      left = (stream_first[i] > last_in_reset) ? stream_word[i] : reset_value;
  end
  return left;
endfunction

// Reads, and writes with address and data together, are offered back to
// back while a core reset pulse starts anywhere from 12 cycles before the
// stream to 12 cycles after the release, in either phase of clk_axi. The
// monitor fails any handshake at an edge at which the core is in reset.
task automatic requests_around_core_reset();
  int          lengths [2];
  int          phase_count [2];
  longint      start;
  longint      stop;
  longint      released;
  int          axi_parity;
  bit          hung;
  logic [31:0] left;
  logic [31:0] seen;
  string       label;
  lengths = '{CORE_RESET_CYCLES, 20};
  phase_count = '{0, 0};
  stream_transfers = 0;
  stream_required = '{0, 0, 0};

  for (int kind = STREAM_READ; kind <= STREAM_WRITE; kind++)
    foreach (lengths[l])
      for (int phase = 0; phase < 2; phase++)
        for (int offset = -12; offset <= lengths[l] + 12; offset++) begin
          write_reg(REG_LOOP_DELAY, LOOP_DELAY_BEFORE);
          @(posedge clk_axi);
          axi_parity = int'(cycle % 2);
          @(negedge clk);
          if (phase != 0)
            @(negedge clk);
          start = cycle;
          stop  = start + ((offset < 0) ? -offset : 0) + lengths[l] + 14;
          hung  = 1'b0;
          fork
            begin
              if (offset > 0)
                repeat (offset) @(negedge clk);
              offer_stream(kind, REG_LOOP_DELAY, stop, hung);
            end
            begin
              if (offset < 0)
                repeat (-offset) @(negedge clk);
              core_reset(lengths[l]);
            end
          join
          if (hung)
            clear_hung_port();
          released = core_fall_cycle + lengths[l] + CORE_RESET_EDGES;
          while (cycle <= released)
            @(negedge clk);
          if (offset < 0)
            label = $sformatf("stream started %0d cycles before rst_n fell", -offset);
          else
            label = $sformatf("stream started %0d cycles after rst_n fell", offset);
          label = $sformatf("%0d-cycle core reset in phase %s, %s", lengths[l],
                            (int'(core_fall_cycle % 2) == axi_parity) ? "A" : "B", label);
          phase_count[int'(core_fall_cycle % 2) != axi_parity]++;
          left = judge_stream(kind, core_fall_cycle, lengths[l], LOOP_DELAY_BEFORE, 32'h0, label);
          if (kind == STREAM_WRITE && !hung) begin
            read_reg(REG_LOOP_DELAY, seen);
            if (seen !== left)
              fail($sformatf("%s: LOOP_DELAY reads %h after the writes, expected %h from their responses", label, seen, left),
                   "stream effect");
          end
        end
  $display("resets: %0d reads and writes offered back to back around %0d core resets (%0d in phase A, %0d in phase B), from 12 cycles before each edge of rst_n to 12 after",
           stream_transfers, phase_count[0] + phase_count[1], phase_count[0], phase_count[1]);
  $display("resets: of these, %0d to be OKAY, %0d SLVERR and %0d either", stream_required[0], stream_required[1],
           stream_required[2]);
endtask

// A gain-table write has its address taken, then a core reset pulse of the
// minimum length starts the given number of cycles later, and the data is
// offered a fixed time after the address. The pulse thus comes before the
// data, around it or after it. The word, which the reset keeps, is read back
// once the core is released and shows whether the write took effect.
int split_outcomes [3];

task automatic split_write_around_reset(input int data_delay, input int offset);
  logic [15:0] addr;
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] seen;
  logic [1:0]  resp;
  longint      aw_edge;
  longint      w_edge;
  longint      presented;
  longint      last_in_reset;
  bit          hung;
  bit          b_done;
  bit          w_done;
  int          waited;
  int          required;
  string       what;

  addr      = GAIN_TABLES + 16'(4 * $urandom_range(GAIN_WORDS - 1));
  old_value = $urandom;
  new_value = ~old_value;
  write_reg(addr, old_value);

  // address alone
  axi_sync();
  s_axi_awaddr  = addr;
  s_axi_wdata   = new_value;
  s_axi_wstrb   = 4'hF;
  s_axi_awvalid = 1'b1;
  s_axi_wvalid  = 1'b0;
  s_axi_bready  = 1'b1;
  write_open    = 1'b1;
  axi_transfers++;
  waited = 0;
  do begin
    @(posedge clk_axi);
    if (++waited > AXI_TIMEOUT)
      abort_run($sformatf("address of a write to %h not taken in %0d clk_axi cycles", addr, AXI_TIMEOUT));
  end while (!s_axi_awready);
  aw_edge = cycle;
  @(negedge clk);
  s_axi_awvalid = 1'b0;

  hung   = 1'b0;
  b_done = 1'b0;
  w_done = 1'b0;
  w_edge = 0;
  presented = 0;
  resp   = 2'b11;
  fork
    begin
      repeat (offset) @(negedge clk);
      core_reset(CORE_RESET_CYCLES);
    end
    begin
      repeat (data_delay - 1) @(negedge clk);
      s_axi_wvalid = 1'b1;
      waited = 0;
      while (!b_done && !hung) begin
        @(posedge clk_axi);
        if (s_axi_wvalid && s_axi_wready) begin
          w_done = 1'b1;
          w_edge = cycle;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          b_done    = 1'b1;
          presented = cycle - 2;
          resp      = s_axi_bresp;
        end
        if (++waited > AXI_TIMEOUT) begin
          if (w_done)
            what = $sformatf("data taken at cycle %0d", w_edge);
          else
            what = "data not taken";
          fail($sformatf("write to %h, address taken at cycle %0d, data offered %0d cycles later, %s: no response for %0d clk_axi cycles",
                         addr, aw_edge, data_delay, what, AXI_TIMEOUT), "split hang");
          hung = 1'b1;
        end
        @(negedge clk);
        if (w_done)
          s_axi_wvalid = 1'b0;
      end
    end
  join
  if (hung)
    clear_hung_port();
  axi_drop();

  last_in_reset = core_fall_cycle + CORE_RESET_CYCLES + CORE_RESET_EDGES - 1;
  while (cycle <= last_in_reset + 1)
    @(negedge clk);
  read_reg(addr, seen);
  if (hung)
    return;

  what = $sformatf("write to %h with the address taken at %s, data offered %0d cycles later and taken at %s, rst_n low from cycle %0d for %0d cycles, response presented after %s",
                   addr, edge_name(aw_edge), data_delay, edge_name(w_edge), core_fall_cycle, CORE_RESET_CYCLES,
                   edge_name(presented));
  if (core_state(w_edge) == CORE_IN_RESET)
    fail({what, ": data taken while the core is in reset"}, "split data in reset");
  required = required_outcome(STREAM_WRITE, aw_edge, w_edge, presented, core_fall_cycle, last_in_reset);
  if (resp !== OKAY && resp !== SLVERR)
    fail($sformatf("%s: answered %b", what, resp), "split outcome");
  else if (resp === OKAY && seen !== new_value)
    fail($sformatf("%s: answered OKAY, the entry reads %h, not the written %h", what, seen, new_value), "split okay");
  else if (resp === SLVERR && seen !== old_value)
    fail($sformatf("%s: answered SLVERR, the entry reads %h, not the old %h", what, seen, old_value), "split slverr");
  else if (required != OUTCOME_EITHER && resp !== ((required == OUTCOME_OKAY) ? OKAY : SLVERR))
    fail($sformatf("%s: answered %s, expected %s", what, outcome_name((resp === OKAY) ? OUTCOME_OKAY : OUTCOME_SLVERR),
                   outcome_name(required)),
         "split outcome");
  split_outcomes[required]++;
endtask

task automatic split_writes_around_reset();
  int delays [2];
  delays = '{2, 24};
  split_outcomes = '{0, 0, 0};
  foreach (delays[d])
    for (int offset = 0; offset <= delays[d] + 18; offset++)
      split_write_around_reset(delays[d], offset);
  $display("resets: %0d split gain-table writes around a core reset, %0d to be OKAY, %0d SLVERR, %0d either",
           split_outcomes[0] + split_outcomes[1] + split_outcomes[2], split_outcomes[0], split_outcomes[1], split_outcomes[2]);
endtask

// While the core is held in reset the host port must refuse a transfer,
// which then completes once the reset is over.
task automatic long_core_reset();
  logic [31:0] data;
  logic [1:0]  resp;
  int          status;
  write_reg(REG_LOOP_DELAY, 32'd5);
  fork
    core_reset(40);
    begin
      wait_cycles(14);
      axi_read(REG_LOOP_DELAY, data, resp, status);
      if (resp !== OKAY || data !== 32'h0)
        fail($sformatf("read presented during a core reset answered %b with %h, expected OKAY with zero", resp, data));
      if (axi_ar_cycle <= core_fall_cycle + 40)
        fail("read address taken while the core was held in reset");
    end
  join

  // The same for a write in each order: neither channel may be taken
  // before the port rises, and the write then takes effect.
  for (int order = AXI_TOGETHER; order <= AXI_W_FIRST; order++) begin
    data = 32'h0000_0300 + 32'(order);
    write_reg(REG_LOOP_DELAY, 32'd5);
    fork
      core_reset(40);
      begin
        wait_cycles(14);
        axi_write_ordered(REG_LOOP_DELAY, data, 4'hF, order, 6, resp, status);
        if (resp !== OKAY)
          fail($sformatf("write presented during a core reset (order %0d) answered %b, expected OKAY", order, resp));
        if (axi_aw_cycle <= core_fall_cycle + 40 || axi_w_cycle <= core_fall_cycle + 40)
          fail($sformatf("write (order %0d) taken while the core was held in reset: address in cycle %0d, data in %0d, reset from %0d to %0d",
                         order, axi_aw_cycle, axi_w_cycle, core_fall_cycle, core_fall_cycle + 40));
      end
    join
    expect_reg(REG_LOOP_DELAY, data, "LOOP_DELAY written across a core reset");
  end
endtask

// The walk is reset in three consecutive cycles, which covers every slot
// phase of a read-modify-write. Every entry must then hold a value that the
// walk gave it.
task automatic reset_during_update();
  logic [31:0] status;
  longint      start;
  longint      walk;
  longint      mark_cycle;
  int          wrong;
  int          first;
  load_case("lms", 1'b1);
  check_update_model();
  if (!model_trusted)
    return;

  // calibration block, undisturbed
  core_reset(CORE_RESET_CYCLES);
  first_access(REG_MU, RESET_MU, 1'b1, "MU after a core reset");
  start_lms_block(1'b1, 1'b1);
  start = cycle;
  wait_status(ST_LMS_BUSY, ST_LMS_BUSY, 40000, "the walk", status);
  walk = cycle - start;
  wait_blocks(1, 40000);
  wait_drained(20000);
  read_gain_tables();
  wrong = 0;
  for (int k = 0; k < GAIN_WORDS; k++)
    wrong += int'(gain_seen[k] !== gain_after_mem[k][31:0]);
  if (wrong > 0)
    fail($sformatf("%0d gain entries differ from gain_after.hex after an undisturbed block", wrong));
  core_reset(CORE_RESET_CYCLES);
  first_access(REG_MU, RESET_MU, 1'b1, "MU after a core reset");

  for (int attempt = 0; attempt < 4; attempt++) begin
    for (int k = 0; k < GAIN_WORDS; k++)
      model_gain[k] = gain_seen[k];
    // the tables are no longer those of the case, so the DAC is not compared
    start_lms_block(1'b0, 1'b0);
    start = cycle;
    wait ((cycle - start) >= walk + 400 + (attempt % 3));
    mark_cycle = sample_cycle[cfg_mark];
    if (attempt < 3)
      core_reset(CORE_RESET_CYCLES);
    else
      both_reset();
    first_access(REG_MU, RESET_MU, 1'b1, "MU after a reset in a walk");
    set_feedback(FB_OFF, 0, 0);

    // the walk's inputs: the reference of the case and the feedback driven
    first = -1;
    foreach (fb_arrival[i])
      if (fb_arrival[i] >= mark_cycle + longint'(cfg_delay)) begin
        first = i;
        break;
      end
    if (first < 0 || first + CAPTURE_WORDS > fb_arrival.size())
      abort_run("the bench drove too few feedback samples for the walk");
    for (int n = 0; n < CAPTURE_WORDS; n++) begin
      model_ref[n] = ref_mem[n][31:0];
      model_fb[n]  = fb_word_log[first + n];
    end
    run_update_model(int'(cfg_mu[3:0]), cfg_norm);

    read_gain_tables();
    wrong = 0;
    for (int k = 0; k < GAIN_WORDS; k++)
      if (!history_accepts(k, gain_seen[k])) begin
        if (wrong < 3)
          fail($sformatf("reset in a walk: table %0d entry %0d holds %s, a value the walk never gave it",
                         k / 256, k % 256, show(gain_seen[k])), "walk reset");
        wrong++;
      end
    $display("resets: %s during the walk, %0d cycles after the stream start, %0d entries out of their history",
             reset_label[(attempt < 3) ? RESET_CORE : RESET_BOTH], walk + 400 + (attempt % 3), wrong);
  end
endtask

task automatic test_resets();
  watchdog_cycles = 400000;
  load_case("basic", 1'b0);
  initial_reset();
  check_identity();
  check_reset_values(1'b0);
  requests_around_core_reset();
  split_writes_around_reset();

  host_and_both_resets_in_traffic();
  core_reset_in_traffic();
  predistorter_reset_in_traffic();
  capture_after_reset_in_traffic();

  // quiet port, every cycle of a transfer
  set_source(SYM_OFF, 0);
  set_feedback(FB_OFF, 0, 0);
  for (int transfer = 0; transfer < 3; transfer++)
    for (int kind = 0; kind < 3; kind++)
      sweep_transfer(transfer, kind);
  long_core_reset();

  reset_during_update();
endtask

// ============================================================================
// Run 9: host access collisions
// ============================================================================

task automatic check_address_map();
  logic [31:0] data;
  logic [1:0]  resp;
  logic [1:0]  bresp;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  int          status;

  // unmapped
  expect_read_error(16'h0020, "the first word after the register page");
  expect_read_error(16'h00FC, "the end of the unmapped range below the taps");
  expect_read_error(16'h0130, "the word after the shadow taps");
  expect_read_error(16'h0230, "the word after the active taps");
  expect_read_error(16'h0FFC, "the word below the gain tables");
  expect_read_error(16'h4000, "the word after the feedback capture");
  expect_read_error(16'hFFFC, "the top of the address space");
  expect_write_error(16'h0020, 32'hFFFF_FFFF, "the first word after the register page");
  expect_write_error(16'h4000, 32'hFFFF_FFFF, "the word after the feedback capture");
  for (int t = design_taps; t < MAX_TAPS; t++) begin
    expect_read_error(SHADOW_TAPS + 16'(4 * t), "a shadow tap at or above EQ_TAPS");
    expect_read_error(ACTIVE_TAPS + 16'(4 * t), "an active tap at or above EQ_TAPS");
    expect_write_error(SHADOW_TAPS + 16'(4 * t), 32'h1234_5678, "a shadow tap at or above EQ_TAPS");
  end

  // read-only
  expect_write_error(REG_ID, 32'h0, "ID");
  expect_write_error(REG_STATUS, 32'hFFFF_FFFF, "STATUS");
  expect_write_error(REG_SYM_COUNT, 32'h1234_5678, "SYM_COUNT");
  expect_write_error(ACTIVE_TAPS, 32'h0, "active tap 0");
  expect_write_error(REF_CAPTURE + 16'h0010, 32'h0, "the reference capture");
  expect_write_error(FB_CAPTURE + 16'h0FFC, 32'h0, "the feedback capture");
  check_reset_values(1'b0);
  expect_reg(REG_ID, ID_PREFIX | 32'(design_taps), "ID");

  // fields that are not listed read as zero
  write_reg(REG_CTRL, 32'hFFFF_FFF8);
  expect_reg(REG_CTRL, 32'h0, "CTRL unused bits");
  write_reg(REG_MU, 32'hFFFF_FFF3);
  expect_reg(REG_MU, 32'h3, "MU field");
  write_reg(REG_LOOP_DELAY, 32'hFFFF_FFFF);
  expect_reg(REG_LOOP_DELAY, 32'h0000_0FFF, "LOOP_DELAY field");
  write_reg(REG_CMD, 32'hFFFF_FFF8);
  expect_reg(REG_CMD, 32'h0, "CMD");

  // address bits 1:0 are ignored
  write_reg(REG_MU + 16'h3, 32'h6);
  expect_reg(REG_MU + 16'h1, 32'h6, "MU through an unaligned address");

  // byte strobes
  write_reg(REG_NORM_GAIN, 32'h1122_3344);
  write_word(REG_NORM_GAIN, 32'hAABB_CCDD, 4'b0101, resp);
  expect_reg(REG_NORM_GAIN, 32'h11BB_33DD, "NORM_GAIN after a strobed write");
  write_word(REG_LOOP_DELAY, 32'h0000_0A00, 4'b0010, resp);
  expect_reg(REG_LOOP_DELAY, 32'h0000_0AFF, "LOOP_DELAY after a strobed write");
  write_reg(SHADOW_TAPS + 16'h4, 32'h0102_0304);
  write_word(SHADOW_TAPS + 16'h4, 32'hF0E0_D0C0, 4'b1000, resp);
  expect_reg(SHADOW_TAPS + 16'h4, 32'hF002_0304, "shadow tap 1 after a strobed write");
  write_reg(GAIN_TABLES + 16'h0404, 32'h5566_7788);
  write_word(GAIN_TABLES + 16'h0404, 32'h99AA_BBCC, 4'b0110, resp);
  expect_reg(GAIN_TABLES + 16'h0404, 32'h55AA_BB88, "gain entry after a strobed write");
  write_word(SHADOW_TAPS + 16'h4, 32'hFFFF_FFFF, 4'b0000, resp);
  expect_reg(SHADOW_TAPS + 16'h4, 32'hF002_0304, "shadow tap 1 after a write with no strobe");

  // address and data in either order
  axi_write_ordered(REG_NORM_GAIN, 32'h0101_0202, 4'hF, AXI_AW_FIRST, 4, resp, status);
  if (resp !== OKAY)
    fail($sformatf("write with the address first answered %b", resp));
  expect_reg(REG_NORM_GAIN, 32'h0101_0202, "NORM_GAIN written address first");
  axi_write_ordered(REG_NORM_GAIN, 32'h0303_0404, 4'hF, AXI_W_FIRST, 4, resp, status);
  if (resp !== OKAY)
    fail($sformatf("write with the data first answered %b", resp));
  expect_reg(REG_NORM_GAIN, 32'h0303_0404, "NORM_GAIN written data first");
  axi_write_ordered(GAIN_TABLES + 16'h0C08, 32'h7777_1111, 4'hF, AXI_W_FIRST, 7, resp, status);
  expect_reg(GAIN_TABLES + 16'h0C08, 32'h7777_1111, "gain entry written data first");
  axi_write_ordered(GAIN_TABLES + 16'h0C08, 32'h2222_8888, 4'hF, AXI_AW_FIRST, 1, resp, status);
  expect_reg(GAIN_TABLES + 16'h0C08, 32'h2222_8888, "gain entry written address first");

  // write and read presented together: the write is served first
  axi_write_and_read(REG_NORM_GAIN, 32'h0A0B_0C0D, REG_NORM_GAIN, bresp, rresp, rdata);
  if (bresp !== OKAY || rresp !== OKAY || rdata !== 32'h0A0B_0C0D)
    fail($sformatf("write and read together answered %b and %b with %h, expected the new value", bresp, rresp, rdata));
  axi_write_and_read(GAIN_TABLES + 16'h0010, 32'h6543_2101, GAIN_TABLES + 16'h0010, bresp, rresp, rdata);
  if (bresp !== OKAY || rresp !== OKAY || rdata !== 32'h6543_2101)
    fail($sformatf("gain write and read together answered %b and %b with %h", bresp, rresp, rdata));

  // slow response handshakes
  axi_bready_wait = 6;
  axi_rready_wait = 6;
  for (int k = 0; k < 20; k++) begin
    data = $urandom;
    write_reg(GAIN_TABLES + 16'(4 * k), data);
    expect_reg(GAIN_TABLES + 16'(4 * k), data, "gain entry with slow handshakes");
  end
  axi_bready_wait = 0;
  axi_rready_wait = 0;

  // shadow taps reach the datapath only through CMD.COMMIT
  for (int t = 0; t < design_taps; t++)
    write_reg(SHADOW_TAPS + 16'(4 * t), 32'h0100_0000 + 32'(t));
  for (int t = 0; t < design_taps; t++)
    expect_reg(ACTIVE_TAPS + 16'(4 * t), (t == 0) ? UNITY_TAP : 32'h0, "active tap before CMD.COMMIT");
  write_reg(REG_CMD, CMD_COMMIT);
  for (int t = 0; t < design_taps; t++)
    expect_reg(ACTIVE_TAPS + 16'(4 * t), 32'h0100_0000 + 32'(t), "active tap after CMD.COMMIT");
  write_reg(SHADOW_TAPS, 32'h0000_2000);
  write_word(REG_CMD, CMD_COMMIT, 4'b1110, resp);
  expect_reg(ACTIVE_TAPS, 32'h0100_0000, "active tap 0 after CMD.COMMIT without its byte strobe");
  walk_tap_bits();
  transfers_behind_response(1'b0);
  transfers_behind_response(1'b1);
  writes_around_reads();
  $display("collisions: address map, fields, strobes and ordering done");
endtask

// Tap t carries a one (or a zero) at bit (b + 7t) mod 32, so every tap
// holds a different word in every step.
function automatic logic [31:0] walk_word(int step, int tap);
  logic [31:0] one;
  one = 32'h1 << ((step + 7 * tap) % 32);
  return (step < 32) ? one : ~one;
endfunction

// Every bit of every shadow and active tap is read back high and low.
task automatic walk_tap_bits();
  for (int step = 0; step < 64; step++) begin
    for (int t = 0; t < design_taps; t++)
      write_reg(SHADOW_TAPS + 16'(4 * t), walk_word(step, t));
    for (int t = 0; t < design_taps; t++)
      expect_reg(SHADOW_TAPS + 16'(4 * t), walk_word(step, t), "shadow tap in the bit walk");
    if (step > 0)
      for (int t = 0; t < design_taps; t++)
        expect_reg(ACTIVE_TAPS + 16'(4 * t), walk_word(step - 1, t), "active tap before CMD.COMMIT in the bit walk");
    write_reg(REG_CMD, CMD_COMMIT);
    for (int t = 0; t < design_taps; t++)
      expect_reg(ACTIVE_TAPS + 16'(4 * t), walk_word(step, t), "active tap in the bit walk");
  end
  $display("collisions: walking ones and zeros through %0d shadow and active taps", design_taps);
endtask

// A write and a read presented while the response of an earlier transfer
// waits for its ready must not be taken before that response's handshake.
// The monitor fails any ready seen while a response is pending.
task automatic transfers_behind_response(input bit read_first);
  bit          first_done;
  bit          aw_done;
  bit          w_done;
  bit          ar_done;
  bit          b_done;
  bit          r_done;
  int          waited;
  logic [1:0]  first_resp;
  logic [31:0] first_data;
  logic [1:0]  bresp;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  string       what;
  what = read_first ? "behind a read response" : "behind a write response";
  write_reg(REG_MU, 32'h2);
  write_reg(REG_NORM_GAIN, 32'h1111_2222);
  write_reg(REG_LOOP_DELAY, 32'h0);

  // first transfer, its response held
  axi_sync();
  aw_done = 1'b0;
  w_done  = 1'b0;
  ar_done = 1'b0;
  s_axi_bready = 1'b0;
  s_axi_rready = 1'b0;
  if (read_first) begin
    s_axi_araddr  = REG_NORM_GAIN;
    s_axi_arvalid = 1'b1;
    read_open     = 1'b1;
  end else begin
    s_axi_awaddr  = REG_NORM_GAIN;
    s_axi_wdata   = 32'h3333_4444;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    write_open    = 1'b1;
  end
  waited = 0;
  forever begin
    @(posedge clk_axi);
    if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
    if (s_axi_wvalid && s_axi_wready)   w_done  = 1'b1;
    if (s_axi_arvalid && s_axi_arready) ar_done = 1'b1;
    if (read_first ? s_axi_rvalid : s_axi_bvalid)
      break;
    @(negedge clk);
    if (aw_done) s_axi_awvalid = 1'b0;
    if (w_done)  s_axi_wvalid  = 1'b0;
    if (ar_done) s_axi_arvalid = 1'b0;
    if (++waited > AXI_TIMEOUT)
      abort_run({"no response to the first transfer ", what});
  end

  // second write and read, presented while the response waits
  @(negedge clk);
  s_axi_awvalid = 1'b0;
  s_axi_wvalid  = 1'b0;
  s_axi_arvalid = 1'b0;
  @(posedge clk_axi);
  @(negedge clk);
  s_axi_awaddr  = REG_LOOP_DELAY;
  s_axi_wdata   = 32'h0000_0777;
  s_axi_wstrb   = 4'hF;
  s_axi_araddr  = REG_MU;
  s_axi_awvalid = 1'b1;
  s_axi_wvalid  = 1'b1;
  s_axi_arvalid = 1'b1;
  write_open    = 1'b1;
  read_open     = 1'b1;
  aw_done = 1'b0;
  w_done  = 1'b0;
  ar_done = 1'b0;
  b_done  = 1'b0;
  r_done  = 1'b0;
  repeat (8) begin
    @(posedge clk_axi);
    if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready))
      fail({"a transfer was taken ", what}, "transfer behind response");
    @(negedge clk);
  end

  // release the first response, then serve the rest
  if (read_first)
    s_axi_rready = 1'b1;
  else
    s_axi_bready = 1'b1;
  first_done = 1'b0;
  waited = 0;
  while (!(first_done && b_done && r_done)) begin
    @(posedge clk_axi);
    if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
    if (s_axi_wvalid && s_axi_wready)   w_done  = 1'b1;
    if (s_axi_arvalid && s_axi_arready) ar_done = 1'b1;
    if (!first_done && (read_first ? (s_axi_rvalid && s_axi_rready) : (s_axi_bvalid && s_axi_bready))) begin
      first_done = 1'b1;
      first_resp = read_first ? s_axi_rresp : s_axi_bresp;
      first_data = s_axi_rdata;
    end else begin
      if (s_axi_bvalid && s_axi_bready) begin
        b_done = 1'b1;
        bresp  = s_axi_bresp;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        r_done = 1'b1;
        rresp  = s_axi_rresp;
        rdata  = s_axi_rdata;
      end
    end
    @(negedge clk);
    if (aw_done) s_axi_awvalid = 1'b0;
    if (w_done)  s_axi_wvalid  = 1'b0;
    if (ar_done) s_axi_arvalid = 1'b0;
    if (first_done) begin
      s_axi_bready = !b_done;
      s_axi_rready = !r_done;
    end
    if (++waited > AXI_TIMEOUT)
      abort_run({"transfers presented ", what, " got no responses"});
  end
  axi_drop();

  if (first_resp !== OKAY || (read_first && first_data !== 32'h1111_2222))
    fail($sformatf("first transfer (%s) answered %b with %h", what, first_resp, first_data));
  if (bresp !== OKAY || rresp !== OKAY || rdata !== 32'h2)
    fail($sformatf("write and read %s answered %b and %b with %h, expected OKAY, OKAY and MU = 2", what, bresp, rresp, rdata));
  expect_reg(REG_NORM_GAIN, read_first ? 32'h1111_2222 : 32'h3333_4444, {"NORM_GAIN after transfers ", what});
  expect_reg(REG_LOOP_DELAY, 32'h0000_0777, {"LOOP_DELAY written ", what});
endtask

// Each half of the write is offered at the given clk_axi edge of the case,
// counted from 0, or with AFTER_OTHER_HALF in the cycle after the other
// half's handshake. The port is idle from edge 0 on, so a write whose first
// half is offered no later than the read is served first, and its data is
// taken ahead of a later address. Otherwise the read is answered before
// either half is taken.
localparam int AFTER_OTHER_HALF = -1;

int writes_around_read = 0;

function automatic string offer_name(int at);
  if (at == AFTER_OTHER_HALF)
    return "after the other half";
  return $sformatf("at edge %0d", at);
endfunction

task automatic write_around_read(input logic [15:0] addr, input int data_at, input int address_at, input int read_at);
  logic [31:0] earlier;
  logic [31:0] value;
  logic [1:0]  bresp;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  longint      aw_cycle;
  longint      w_cycle;
  longint      ar_cycle;
  longint      b_cycle;
  longint      r_cycle;
  int          first_half;
  int          edges;
  bit          write_first;
  string       what;

  what = $sformatf("write to %h with data %s and address %s, read %s", addr, offer_name(data_at),
                   offer_name(address_at), offer_name(read_at));
  earlier = $urandom;
  value   = ~earlier;
  write_reg(addr, earlier);

  first_half = (data_at == AFTER_OTHER_HALF) ? address_at
             : (address_at == AFTER_OTHER_HALF) ? data_at
             : (data_at < address_at) ? data_at : address_at;
  write_first = first_half <= read_at;

  // offer the channels edge by edge
  axi_sync();
  s_axi_awaddr = addr;
  s_axi_wdata  = value;
  s_axi_wstrb  = 4'hF;
  s_axi_araddr = addr;
  write_open   = 1'b1;
  read_open    = 1'b1;
  aw_cycle = -1;
  w_cycle  = -1;
  ar_cycle = -1;
  b_cycle  = -1;
  r_cycle  = -1;
  bresp    = 2'b11;
  rresp    = 2'b11;
  rdata    = 32'h0;
  edges    = 0;
  axi_transfers += 2;
  while (b_cycle < 0 || r_cycle < 0) begin
    s_axi_wvalid  = w_cycle < 0 && ((data_at == AFTER_OTHER_HALF) ? aw_cycle >= 0 : edges >= data_at);
    s_axi_awvalid = aw_cycle < 0 && ((address_at == AFTER_OTHER_HALF) ? w_cycle >= 0 : edges >= address_at);
    s_axi_arvalid = ar_cycle < 0 && edges >= read_at;
    s_axi_bready  = b_cycle < 0;
    s_axi_rready  = r_cycle < 0;
    write_open    = b_cycle < 0;
    read_open     = r_cycle < 0;
    @(posedge clk_axi);
    if (s_axi_awvalid && s_axi_awready)
      aw_cycle = cycle;
    if (s_axi_wvalid && s_axi_wready)
      w_cycle = cycle;
    if (s_axi_arvalid && s_axi_arready)
      ar_cycle = cycle;
    if (s_axi_bvalid && s_axi_bready) begin
      b_cycle = cycle;
      bresp   = s_axi_bresp;
    end
    if (s_axi_rvalid && s_axi_rready) begin
      r_cycle = cycle;
      rresp   = s_axi_rresp;
      rdata   = s_axi_rdata;
    end
    edges++;
    @(negedge clk);
    if (edges > AXI_TIMEOUT)
      abort_run($sformatf("%s: no write response or read data after %0d clk_axi cycles (W %0d, AW %0d, AR %0d)",
                          what, AXI_TIMEOUT, w_cycle, aw_cycle, ar_cycle));
  end
  axi_drop();
  writes_around_read++;

  // order
  if (write_first && ar_cycle <= b_cycle)
    fail($sformatf("%s: read address taken in cycle %0d, not after the write response in cycle %0d",
                   what, ar_cycle, b_cycle), "write around read order");
  if (!write_first && (w_cycle <= r_cycle || aw_cycle <= r_cycle))
    fail($sformatf("%s: write data taken in cycle %0d and address in cycle %0d, not after the read data in cycle %0d",
                   what, w_cycle, aw_cycle, r_cycle), "write around read order");
  if (write_first && data_at != AFTER_OTHER_HALF && (address_at == AFTER_OTHER_HALF || data_at < address_at)
      && w_cycle >= aw_cycle)
    fail($sformatf("%s: write data taken in cycle %0d, not before its address in cycle %0d", what, w_cycle, aw_cycle),
         "write data ahead of address");

  // responses and data
  if (bresp !== OKAY || rresp !== OKAY)
    fail($sformatf("%s: answered %b and %b, expected OKAY for both", what, bresp, rresp), "write around read response");
  else if (rdata !== (write_first ? value : earlier))
    fail($sformatf("%s: read returned %h, expected %h from %s the write", what, rdata, write_first ? value : earlier,
                   write_first ? "after" : "before"), "write around read data");
  expect_reg(addr, value, "word written around a read");
endtask

task automatic writes_around_reads();
  // data and read at one edge, the address up to 16 edges later
  for (int lag = 0; lag <= 6; lag++)
    write_around_read(REG_NORM_GAIN, 0, lag, 0);
  write_around_read(REG_NORM_GAIN, 0, 16, 0);

  // data first, the read 1 to 3 edges later, the address with the read or after it
  for (int lag = 1; lag <= 3; lag++) begin
    write_around_read(REG_NORM_GAIN, 0, lag, lag);
    write_around_read(REG_NORM_GAIN, 0, lag + 3, lag);
  end

  // read first, the data 1 to 3 edges later, the address 0 to 4 edges after the data
  for (int lag = 1; lag <= 3; lag++)
    for (int address_lag = 0; address_lag <= 4; address_lag += 2)
      write_around_read(REG_NORM_GAIN, lag, lag + address_lag, 0);
  write_around_read(REG_NORM_GAIN, 8, 12, 0);

  // address first, and one half held until the other is taken
  write_around_read(REG_NORM_GAIN, 4, 0, 1);
  write_around_read(REG_NORM_GAIN, AFTER_OTHER_HALF, 0, 0);
  write_around_read(REG_NORM_GAIN, 0, AFTER_OTHER_HALF, 0);
  write_around_read(REG_NORM_GAIN, 2, AFTER_OTHER_HALF, 0);

  // a gain table word
  write_around_read(GAIN_TABLES + 16'h0234, 0, 3, 0);
  write_around_read(GAIN_TABLES + 16'h0234, 2, 5, 0);
  $display("collisions: %0d writes with their data and address apart around a read", writes_around_read);
endtask

logic [31:0] ref_previous [CAPTURE_WORDS];
logic [31:0] fb_previous  [CAPTURE_WORDS];

bit          read_feedback [$];
int          read_index    [$];
logic [31:0] read_value    [$];

task automatic read_during_capture(input longint limit);
  logic [31:0] status;
  logic [31:0] data;
  int          index;
  bit          feedback;
  longint      start;
  start = cycle;
  read_feedback.delete();
  read_index.delete();
  read_value.delete();
  forever begin
    index    = $urandom_range(CAPTURE_WORDS - 1);
    feedback = $urandom_range(1);
    read_reg((feedback ? FB_CAPTURE : REF_CAPTURE) + 16'(4 * index), data);
    read_feedback.push_back(feedback);
    read_index.push_back(index);
    read_value.push_back(data);
    if (read_value.size() % 16 == 0) begin
      read_status(status);
      if ((status & ST_CAPTURE_DONE) === ST_CAPTURE_DONE)
        break;
    end
    if (cycle - start > limit)
      abort_run("capture did not complete while the host read it");
  end
endtask

function automatic void judge_capture_reads(string label, bit known);
  int          wrong;
  logic [31:0] current;
  logic [31:0] previous;
  wrong = 0;
  foreach (read_value[i]) begin
    if (known)
      current = read_feedback[i] ? fb_mem[read_index[i]][31:0] : ref_mem[read_index[i]][31:0];
    else
      current = read_feedback[i] ? fb_seen[read_index[i]] : ref_seen[read_index[i]];
    previous = read_feedback[i] ? fb_previous[read_index[i]] : ref_previous[read_index[i]];
    if (read_value[i] !== current && read_value[i] !== previous) begin
      if (wrong < 3)
        fail($sformatf("%s: %s word %0d read %h during the capture, neither the previous nor the new word",
                       label, read_feedback[i] ? "feedback" : "reference", read_index[i], read_value[i]), "capture read");
      wrong++;
    end
  end
  $display("%s: %0d capture reads during the capture, %0d wrong", label, read_value.size(), wrong);
endfunction

function automatic void keep_previous_captures();
  for (int n = 0; n < CAPTURE_WORDS; n++) begin
    ref_previous[n] = ref_seen[n];
    fb_previous[n]  = fb_seen[n];
  end
endfunction

task automatic collisions_in_capture();
  int          mark;
  logic [31:0] status;
  logic [1:0]  resp;
  longint      command_cycle;
  longint      response_cycle;
  load_case("workload", 1'b0);
  core_reset(CORE_RESET_CYCLES);
  first_access(REG_CTRL, 32'h0, 1'b1, "CTRL after a core reset");
  prepare_case(32'h0, 1'b0);
  set_feedback(FB_LOOP, 9, 0);
  set_dac(DAC_PACED);
  start_checks(1'b0);
  set_source(SYM_FULL, cfg_symbols);
  run_capture("previous", 32'h0, 1'b0, 9, DAC_PACED, DAC_PACED, mark);
  keep_previous_captures();

  // a second capture, read while it runs, and armed again while it runs
  write_word(REG_CMD, CMD_CAPTURE, 4'hF, resp);
  command_cycle  = axi_w_cycle;
  response_cycle = axi_b_cycle;
  wait_cycles(300);
  write_word(REG_CMD, CMD_CAPTURE, 4'hF, resp);
  if (resp !== OKAY)
    fail($sformatf("CMD.CAPTURE during a capture answered %b, expected OKAY", resp));
  read_during_capture(100000);
  pause_source();
  wait_drained(20000);
  read_captures();
  mark = find_mark("current", 1'b0, command_cycle, response_cycle);
  if (mark >= 0)
    check_feedback_capture("current", mark, 9);
  judge_capture_reads("collisions, reads during a capture", 1'b0);
  keep_previous_captures();
endtask

task automatic collisions_in_update();
  logic [31:0] status;
  logic [31:0] data;
  logic [1:0]  resp;
  int          entry;
  int          wrong;
  int          refused;
  int          reads;
  late_entry = -1;
  load_case("lms", 1'b1);
  check_update_model();
  core_reset(CORE_RESET_CYCLES);
  first_access(REG_MU, RESET_MU, 1'b1, "MU after a core reset");

  // previous capture kept through the reset
  for (int n = 0; n < CAPTURE_WORDS; n += 97) begin
    expect_reg(REF_CAPTURE + 16'(4 * n), ref_previous[n], "reference word kept through a core reset");
    expect_reg(FB_CAPTURE + 16'(4 * n), fb_previous[n], "feedback word kept through a core reset");
  end

  prepare_case((cfg_ctrl & ~CTRL_ADAPT_EN) | CTRL_TRIG_SEG, 1'b1);
  write_reg(REG_CMD, CMD_ADAPT);
  read_status(status);
  if ((status & ST_ADAPT_ACTIVE) !== ST_ADAPT_ACTIVE)
    fail($sformatf("STATUS %h after CMD.ADAPT, expected ADAPT_ACTIVE", status));
  expect_write_error(GAIN_TABLES + 16'h0100, 32'h0, "a gain table while adaptation is active");
  write_word(REG_CMD, CMD_ADAPT, 4'hF, resp);
  if (resp !== OKAY)
    fail($sformatf("CMD.ADAPT during a block answered %b, expected OKAY", resp));

  set_feedback(FB_LOOP, int'(cfg_delay), 0);
  set_dac(DAC_PACED);
  start_checks(1'b0);
  set_source(SYM_FULL, cfg_symbols);

  // capture reads while the block captures
  read_during_capture(60000);
  judge_capture_reads("collisions, reads during an adaptation capture", 1'b1);

  // gain reads and refused writes while the walk runs
  wrong   = 0;
  refused = 0;
  reads   = 0;
  forever begin
    read_status(status);
    if (!unknown(status) && (status & ST_LMS_BUSY) == 0 && status[31:16] != 0)
      break;
    for (int k = 0; k < 8; k++) begin
      entry = $urandom_range(GAIN_WORDS - 1);
      read_reg(GAIN_TABLES + 16'(4 * entry), data);
      reads++;
      if (model_trusted && !history_accepts(entry, data)) begin
        if (wrong < 3)
          fail($sformatf("table %0d entry %0d read %s during the walk, a value it never held",
                         entry / 256, entry % 256, show(data)), "walk read");
        wrong++;
      end
    end
    // The block may end between the STATUS read and the write, and a write
    // answered OKAY is then legal if STATUS shows adaptation over.
    entry = $urandom_range(GAIN_WORDS - 1);
    data  = $urandom;
    write_word(GAIN_TABLES + 16'(4 * entry), data, 4'hF, resp);
    refused += int'(resp == SLVERR);
    if (resp !== SLVERR) begin
      read_status(status);
      if ((status & ST_ADAPT_ACTIVE) !== 32'h0 || resp !== OKAY)
        fail($sformatf("gain write during adaptation answered %b, expected SLVERR", resp), "walk write");
      late_entry = entry;
      late_value = data;
    end
  end
  $display("collisions: %0d gain reads during the walk, %0d out of history, %0d writes refused", reads, wrong, refused);

  wait_blocks(1, 20000);
  wait_drained(20000);
  compare_update_results("collisions, lms block");

  // a second CMD.ADAPT was ignored, and writes are served again
  wait_cycles(200);
  read_status(status);
  if ((status & ~ST_FLAGS) !== 32'h0001_0008)
    fail($sformatf("STATUS reads %h after one block, expected 00010008 apart from the delay-event flags", status));
  write_reg(GAIN_TABLES + 16'h0200, 32'h0BAD_F00D);
  expect_reg(GAIN_TABLES + 16'h0200, 32'h0BAD_F00D, "gain entry written after the block");
  expect_reg(REG_SYM_COUNT, 32'(cfg_symbols), "SYM_COUNT");
endtask

task automatic test_collisions();
  watchdog_cycles = 500000;
  initial_reset();
  check_identity();
  check_address_map();
  collisions_in_capture();
  collisions_in_update();
endtask

// ============================================================================
// Run 10: memory BIST port
// ============================================================================

logic [3:0]  bist_written_select [$];
logic [8:0]  bist_written_addr   [$];
logic [31:0] bist_written_value  [$];

task automatic bist_access(input logic [3:0] select, input bit write, input logic [8:0] addr,
                           input logic [31:0] data, input logic [31:0] mask);
  @(negedge clk);
  bist_select = select;
  bist_men    = 1'b1;
  bist_wen    = write;
  bist_ren    = !write;
  bist_addr   = addr;
  bist_din    = data;
  bist_bm     = mask;
  @(negedge clk);
  bist_men = 1'b0;
  bist_wen = 1'b0;
  bist_ren = 1'b0;
endtask

// A read presented in cycle c returns on bist_dout in cycle c + 4.
task automatic bist_expect(input logic [3:0] select, input logic [8:0] addr, input logic [31:0] expected);
  longint asked;
  @(negedge clk);
  bist_select = select;
  bist_men    = 1'b1;
  bist_ren    = 1'b1;
  bist_wen    = 1'b0;
  bist_addr   = addr;
  asked = cycle;
  @(negedge clk);
  bist_men = 1'b0;
  bist_ren = 1'b0;
  do
    @(posedge clk);
  while (cycle < asked + BIST_READ_CYCLES);
  if (bist_dout !== expected)
    fail($sformatf("BIST read of macro %0d port %s word %0d gave %h in cycle c + %0d, expected %h",
                   select[2:0], select[3] ? "B" : "A", addr, bist_dout, BIST_READ_CYCLES, expected), "bist read");
endtask

function automatic logic [15:0] bist_host_address(logic [3:0] select, logic [8:0] addr);
  if (select[2:0] < 4)
    return GAIN_TABLES + 16'(1024 * select[2:0] + 4 * addr[7:0]);
  if (select[2:0] < 6)
    return REF_CAPTURE + 16'(4 * (2 * addr + (select[2:0] - 4)));
  return FB_CAPTURE + 16'(4 * (2 * addr + (select[2:0] - 6)));
endfunction

task automatic bist_write(input logic [3:0] select, input logic [8:0] addr, input logic [31:0] value);
  bist_access(select, 1'b1, addr, value, 32'hFFFF_FFFF);
  bist_written_select.push_back(select);
  bist_written_addr.push_back(addr);
  bist_written_value.push_back(value);
endtask

task automatic test_bist();
  logic [3:0] chosen;
  logic [8:0] top;
  longint     rise;
  longint     fall;
  watchdog_cycles = 80000;

  // the host reset ends, the core stays in reset through the test
  #(2 * HOST_RESET_CYCLES * period_ps / 1000.0);
  rst_axi_n = 1'b1;
  wait_cycles(4);
  bist_en = 1'b1;
  wait_cycles(6);

  // distinct words in every macro, and through port B of the gain tables
  for (int macro = 0; macro < 8; macro++) begin
    top = (macro < 4) ? 9'd255 : 9'd511;
    bist_write({1'b0, 3'(macro)}, 9'd0,   {4'(macro), 12'h0A0, 16'($urandom)});
    bist_write({1'b0, 3'(macro)}, top,    {4'(macro), 12'h0A1, 16'($urandom)});
    bist_write({1'b0, 3'(macro)}, 9'd165, {4'(macro), 12'h0A2, 16'($urandom)});
    if (macro < 4) begin
      bist_write({1'b1, 3'(macro)}, 9'd90,    {4'(macro), 12'h0B0, 16'($urandom)});
      bist_write({1'b1, 3'(macro)}, top - 1,  {4'(macro), 12'h0B1, 16'($urandom)});
    end
  end

  // a masked write keeps the bits outside the mask
  bist_access(4'h5, 1'b1, 9'd165, 32'h0000_0000, 32'h0000_FFFF);
  foreach (bist_written_value[i])
    if (bist_written_select[i] == 4'h5 && bist_written_addr[i] == 9'd165)
      bist_written_value[i] = bist_written_value[i] & 32'hFFFF_0000;

  // Read back through port A, then through port B of the gain tables in the
  // other order, so that no port B read repeats the word just read on A.
  foreach (bist_written_value[i]) begin
    chosen = bist_written_select[i] & 4'h7;
    bist_expect(chosen, bist_written_addr[i], bist_written_value[i]);
  end
  for (int i = bist_written_value.size() - 1; i >= 0; i--) begin
    chosen = bist_written_select[i] & 4'h7;
    if (chosen < 4)
      bist_expect(chosen | 4'h8, bist_written_addr[i], bist_written_value[i]);
  end
  wait_cycles(6);
  bist_en = 1'b0;
  wait_cycles(6);

  // the words are seen by the host
  @(posedge clk);
  #(period_ps / 4000.0);
  rst_n = 1'b1;
  first_access(REG_ID, 32'h0, 1'b0, "ID after BIST");
  load_case("dpd", 1'b0);
  check_identity();
  foreach (bist_written_value[i])
    expect_reg(bist_host_address(bist_written_select[i], bist_written_addr[i]), bist_written_value[i],
               "word written over the BIST port");

  // bist_en toggled while symbols flow through the predistorter
  prepare_case(cfg_ctrl & ~CTRL_ADAPT_EN, 1'b1);
  set_dac(DAC_HIGH);
  start_checks(1'b1);
  set_source(SYM_FULL, cfg_symbols);
  wait_delivered(600, 10000);
  @(negedge clk);
  bist_en = 1'b1;
  rise = cycle;
  tolerate_from = rise;
  tolerate_to = rise + 1000000;
  wait_cycles(40);
  bist_en = 1'b0;
  fall = cycle;
  tolerate_to = fall + 40;
  wait_drained(20000);
  if (delivered != 3 * cfg_symbols)
    fail($sformatf("%0d samples delivered across a BIST enable, expected %0d", delivered, 3 * cfg_symbols));
  $display("bist: bist_en high from cycle %0d to %0d, %0d samples differed up to 40 cycles after it fell",
           rise, fall, tolerated);

  // the tables are untouched and the host is served
  for (int k = 0; k < GAIN_WORDS; k += 13)
    expect_reg(GAIN_TABLES + 16'(4 * k), gain_mem[k][31:0], "gain entry after a BIST enable in traffic");
  write_reg(GAIN_TABLES + 16'h0ABC, 32'h1357_9BDF);
  expect_reg(GAIN_TABLES + 16'h0ABC, 32'h1357_9BDF, "gain entry written after a BIST enable");
  expect_reg(REG_SYM_COUNT, 32'(cfg_symbols), "SYM_COUNT");
  write_reg(GAIN_TABLES + 16'h0ABC, gain_mem[687][31:0]);

  bist_reads_in_traffic();
endtask

// BIST reads of every gain table through port A while the predistorter
// reads the same tables, with the fall of bist_en placed in each of the
// three slot phases for every table. bist_dout must hold the BIST word
// through the fourth cycle after the fall. The BIST clock stops two edges
// after bist_en is sampled low, before a predistorter read in the cycle
// after the fall could reach bist_dout, so this does not show whether that
// read was blocked.
task automatic bist_reads_in_traffic();
  logic [3:0]  table_port;
  logic [7:0]  address;
  logic [31:0] expected;
  longint      asked;
  longint      fall;
  int          wrong;
  load_case("dpd", 1'b0);

  // The case starts again after a core reset, with the tables as loaded,
  // so its first samples also show the predistorter's cleared delay line.
  core_reset(CORE_RESET_CYCLES);
  first_access(REG_MU, RESET_MU, 1'b1, "MU after a core reset");
  prepare_case(cfg_ctrl & ~CTRL_ADAPT_EN, 1'b0);
  set_dac(DAC_HIGH);
  start_checks(1'b1);
  set_source(SYM_FULL, cfg_symbols);
  wait_delivered(300, 10000);

  wrong = 0;
  for (int k = 0; k < 12; k++) begin
    table_port = 4'(k % 4);
    address    = 8'($urandom);
    expected   = gain_mem[256 * (k % 4) + int'(address)][31:0];
    @(negedge clk);
    bist_en = 1'b1;
    tolerate_from = cycle;
    tolerate_to   = cycle + 1000000;
    wait_cycles(6);

    bist_select = table_port;
    bist_men    = 1'b1;
    bist_ren    = 1'b1;
    bist_wen    = 1'b0;
    bist_addr   = {1'b0, address};
    asked = cycle;
    fall  = asked + 5;
    while (fall % 3 != k / 4)
      fall++;
    @(negedge clk);
    bist_men = 1'b0;
    bist_ren = 1'b0;
    while (cycle < fall + BIST_READ_CYCLES) begin
      @(negedge clk);
      if (cycle == fall) begin
        bist_en = 1'b0;
        tolerate_to = fall + 40;
      end
      if (cycle >= asked + BIST_READ_CYCLES && bist_dout !== expected) begin
        if (wrong < 3)
          fail($sformatf("bist_dout %h in cycle %0d, expected %h from the BIST read of table %0d word %0d in cycle %0d, bist_en low from cycle %0d",
                         bist_dout, cycle, expected, k % 4, address, asked, fall), "bist read in traffic");
        wrong++;
      end
    end
    wait_cycles(60);
  end

  wait_drained(20000);
  if (delivered != 3 * cfg_symbols)
    fail($sformatf("%0d samples delivered across BIST reads, expected %0d", delivered, 3 * cfg_symbols));
  for (int k = 5; k < GAIN_WORDS; k += 11)
    expect_reg(GAIN_TABLES + 16'(4 * k), gain_mem[k][31:0], "gain entry after BIST reads in traffic");
  $display("bist: 12 port A reads in traffic, bist_dout held through the fourth cycle after bist_en fell, %0d cycles wrong, %0d samples differed near the enables",
           wrong, tolerated);
endtask

// ============================================================================
// Run 11: symbols offered as the datapath gates close
// ============================================================================

// Extend the offer by count symbols at the negedge of the given cycle, or
// at once if it has passed, so that the first is valid in the next cycle.
task automatic offer_at(input longint at, input int count);
  @(negedge clk);
  while (cycle < at)
    @(negedge clk);
  sym_mode = SYM_FULL;
  sym_stop = sym_next + int'(sym_valid) + count;
endtask

task automatic test_gates();
  logic [31:0] status;
  int          burst;
  int          start;
  longint      stall;
  int          after_standby;
  int          after_stall;
  int          closest;
  load_case("workload", 1'b0);
  watchdog_cycles = 150000;
  initial_reset();
  check_identity();
  prepare_case(cfg_ctrl & ~CTRL_ADAPT_EN, (cfg_ctrl & CTRL_DPD_EN) != 0);
  set_dac(DAC_HIGH);
  start_checks(1'b1);

  // One symbol, then a pair, 9 to 56 cycles after the symbol before, as
  // the filter, the pre-equalizer, the predistorter and the output buffer
  // close their gates behind it, then after longer standby with the host
  // polling.
  offer_at(cycle, 1);
  for (int step = 0; step < 96; step++) begin
    wait (accepted == sym_stop);
    offer_at(symbol_cycle[accepted - 1] + 8 + step % 48, 1 + step / 48);
  end
  for (int pause = 0; pause < 6; pause++) begin
    wait_drained(2000);
    for (int k = $urandom_range(600, 60); k > 0; k -= 40)
      read_status(status);
    offer_at(cycle + pause, 1 + pause % 3);
  end
  wait_drained(2000);
  after_standby = accepted;

  // The DAC stops behind a burst and the datapath stalls with its gates
  // closed. One more symbol is offered 0 to 41 cycles after the DAC stopped,
  // and the DAC resumes after a long stretch. A short burst leaves the symbol
  // register free during the stall, a long one keeps a symbol waiting in it.
  for (int step = 0; step < 84; step++) begin
    burst = (step < 42) ? 2 + step % 2 : 5 + step % 4;
    start = 3 * sym_next;
    set_dac(DAC_HIGH);
    offer_at(cycle, burst);
    wait_delivered(start + step % 4, 2000);
    set_dac(DAC_LOW);
    stall = cycle;
    offer_at(stall + step % 42, 1);
    wait_cycles($urandom_range(160, 40));
    set_dac((step % 3 == 0) ? DAC_RANDOM : DAC_HIGH);
    wait_drained(5000);
  end
  after_stall = accepted - after_standby;

  // random offers against long random stalls for the rest
  set_dac(DAC_RANDOM);
  set_source(SYM_RANDOM, (sym_next + 300 < cfg_symbols) ? sym_next + 300 : cfg_symbols);
  wait_drained(100000);

  if (delivered != 3 * accepted || accepted != sym_stop)
    fail($sformatf("%0d symbols offered, %0d accepted, %0d samples delivered", sym_stop, accepted, delivered));
  expect_reg(REG_SYM_COUNT, 32'(accepted), "SYM_COUNT");
  read_status(status);
  if ((status & ST_DP_BUSY) !== 32'h0)
    fail($sformatf("STATUS %h after the last sample left", status));
  closest = 1000;
  for (int k = 1; k < accepted; k++)
    if (symbol_cycle[k] - symbol_cycle[k - 1] < closest)
      closest = int'(symbol_cycle[k] - symbol_cycle[k - 1]);
  $display("gates: %0d symbols after gaps and standby, %0d around stalls (%0d taken with dac_ready low for 16 cycles or more), %0d in all, each with three samples compared",
           after_standby, after_stall, accepted_in_stall, accepted);
  $display("gates: %0d streams, %0d latencies judged, worst %0d, closest handshakes %0d cycles apart",
           streams, latency_checked, latency_worst, closest);
endtask

// ============================================================================
// Run 12: adaptation blocks at MU_SHIFT 0
// ============================================================================

// The first block is judged against the case files. Each later block starts
// after a core reset, which restarts the stream and the dither but keeps the
// tables, and is judged against the bench's own update of the tables left by
// the block before, from the captures read back.
localparam int UNSCALED_BLOCKS = 4;

logic [31:0] complex_norm [UNSCALED_BLOCKS - 1] = '{32'h0C00_3A00, 32'hF300_4400, 32'h2000_2000};

task automatic test_lms0();
  int wrong;
  load_case("lms0", 1'b1);
  watchdog_cycles = 500000;
  check_update_model();
  initial_reset();
  check_identity();
  start_lms_block(1'b1, 1'b1);
  wait_blocks(1, 60000);
  wait_drained(20000);
  compare_update_results("lms0 block 1");

  // Later blocks use a complex normalization gain, since a real one leaves
  // every product with G_Q at zero.
  for (int block = 2; block <= UNSCALED_BLOCKS; block++) begin
    string label;
    cfg_norm = complex_norm[block - 2];
    label = $sformatf("lms0 block %0d, NORM_GAIN %h", block, cfg_norm);
    core_reset(CORE_RESET_CYCLES);
    first_access(REG_MU, RESET_MU, 1'b1, "MU after a core reset");
    start_lms_block(1'b0, 1'b0);
    wait_blocks(1, 60000);
    wait_drained(20000);
    read_captures();

    // reference is taken ahead of the predistorter, so it repeats
    wrong = 0;
    for (int n = 0; n < CAPTURE_WORDS; n++)
      if (ref_seen[n] !== ref_mem[n][31:0])
        wrong++;
    if (wrong > 0)
      fail($sformatf("%s: %0d reference words differ from ref.hex", label, wrong));
    check_feedback_capture(label, cfg_mark, int'(cfg_delay));

    for (int n = 0; n < CAPTURE_WORDS; n++) begin
      model_ref[n] = ref_seen[n];
      model_fb[n]  = fb_seen[n];
    end
    run_update_model(int'(cfg_mu[3:0]), cfg_norm);
    read_gain_tables();
    wrong = 0;
    for (int k = 0; k < GAIN_WORDS; k++)
      if (gain_seen[k] !== model_gain[k]) begin
        if (wrong < 3)
          fail($sformatf("%s: table %0d entry %0d is %s, expected %s", label, k / 256, k % 256,
                         show(gain_seen[k]), show(model_gain[k])), "unscaled update");
        wrong++;
      end
    if (wrong > 0)
      fail($sformatf("%s: %0d gain entries differ from the bench's update", label, wrong));
    $display("%s: %0d entries compared", label, GAIN_WORDS);
  end
endtask

// ============================================================================
// Run 13: delay-event flags
// ============================================================================

bit          flag_polling    = 1'b0;
logic [31:0] flag_clear_word = 32'h0;
longint      flag_clear_done = -1;

// The host reads STATUS back to back and writes a requested clear between
// two reads. Answers that meet a reset are left to the monitors.
task automatic poll_flags();
  logic [31:0] data;
  logic [1:0]  resp;
  int          status;
  while (flag_polling) begin
    if (!rst_axi_n) begin
      @(negedge clk);
      continue;
    end
    if (flag_clear_word != 32'h0) begin
      axi_write_ordered(REG_CMD, flag_clear_word, 4'hF, AXI_TOGETHER, 0, resp, status);
      flag_clear_word = 32'h0;
      flag_clear_done = cycle;
    end
    axi_read(REG_STATUS, data, resp, status);
  end
endtask

task automatic expect_flags(input logic [31:0] expected, input string what);
  logic [31:0] status;
  read_status(status);
  if ((status & ST_FLAGS) !== expected)
    fail($sformatf("%s: STATUS reads %h, expected the flags %h", what, status, expected), "flags expected");
endtask

task automatic clear_flags(input string what);
  write_reg(REG_CMD, CMD_CLEAR_ALL);
  expect_flags(32'h0, what);
endtask

// Flags that any read logged from the given count on showed
function automatic logic [31:0] flags_seen_since(longint from);
  logic [31:0] seen;
  longint      index;
  seen = 32'h0;
  for (int k = 0; k < status_log_value.size(); k++) begin
    index = status_logged - status_log_value.size() + k;
    if (index >= from)
      seen |= status_log_value[k];
  end
  return seen & ST_FLAGS;
endfunction

function automatic longint reads_since(longint from);
  return status_logged - from;
endfunction

// Whether a read logged from the given count on showed every flag of the
// mask, with its whole window before the given cycle (a negative one sets
// no bound)
function automatic bit flags_read_before(longint from, logic [31:0] mask, longint limit);
  longint index;
  for (int k = 0; k < status_log_value.size(); k++) begin
    index = status_logged - status_log_value.size() + k;
    if (index >= from && (status_log_value[k] & mask) === mask && (limit < 0 || status_log_last[k] < limit))
      return 1'b1;
  end
  return 1'b0;
endfunction

// A stream at the line rate. With a lead of 0 or more, the paced DAC's first
// instant falls that many cycles after the stream's first sample appears.
task automatic start_line_stream(input int length, input int lead);
  @(negedge clk);
  start_pace_stream(3 * sym_next, 3 * (sym_next + length));
  pace_lead       = lead;
  sym_rate_acc    = $urandom_range(114999);
  sym_credit      = 0;
  sym_gap         = 0;
  sym_gap_percent = 0;
  sym_mode        = SYM_RATE;
  sym_stop        = sym_next + length;

  // With a small remainder the instant before falls three cycles earlier,
  // which takes the first sample at once when the lead is 3.
  pace_remainder = (lead == 3) ? $urandom_range(3228, 1415) : $urandom_range(3228);
endtask

task automatic lock_dac();
  set_dac(DAC_PACED);
  dac_step    = 3 * 10762;
  dac_period  = 115000;
  pace_locked = 1'b1;
endtask

// Poll through one stream, with an optional clear or missed DAC instant
// after the given number of the stream's samples.
task automatic poll_stream(input int length, input int lead, input int at_sample, input logic [31:0] clear,
                           input int skip);
  int first;
  first = sym_next;
  flag_wait_longest = 0;
  start_line_stream(length, lead);
  flag_polling = 1'b1;
  fork
    poll_flags();
    begin
      if (at_sample >= 0) begin
        wait_delivered(3 * first + at_sample, 20000);
        dac_skip        = skip;
        flag_clear_word = clear;
      end
      wait_drained(20 * length + 2000);
      wait_cycles(30);
      flag_polling = 1'b0;
    end
  join
endtask

// ----------------------------------------------------------------------------
// Line-rate streams into a locked DAC
// ----------------------------------------------------------------------------

localparam int PAUSE_INSTANTS = 7;

task automatic events_nominal();
  longint from;
  longint back_to_back;
  lock_dac();
  pace_check = 1'b1;

  // two streams, each setting STREAM_START and nothing else; the second is
  // cleared in mid-stream and must stay clear
  for (int stream = 0; stream < 2; stream++) begin
    clear_flags("before a nominal stream");
    from = status_logged;
    poll_stream(40, 3 * stream, (stream == 1) ? 60 : -1, (stream == 1) ? CMD_CLEAR_START : 32'h0, 0);
    if (first_wait != 3 * stream)
      fail($sformatf("nominal stream %0d: first sample taken %0d cycles after it appeared, the DAC was set to %0d",
                     stream, first_wait, 3 * stream));
    if (flag_wait_longest > 3)
      fail($sformatf("nominal stream %0d: a sample waited %0d cycles for a DAC locked to the line rate", stream,
                     flag_wait_longest), "locked wait");
    if (flags_seen_since(from) !== ST_STREAM_START)
      fail($sformatf("nominal stream %0d: STATUS reads during the stream showed the flags %h, expected STREAM_START alone",
                     stream, flags_seen_since(from)), "nominal");
    expect_flags((stream == 1) ? 32'h0 : ST_STREAM_START, $sformatf("after nominal stream %0d", stream));
    $display("events: nominal stream %0d, DAC instant %0d cycles after the first sample, longest wait %0d cycles, %0d reads",
             stream, first_wait, flag_wait_longest, reads_since(from));
  end

  // one missed instant at each DAC phase against the first sample
  for (int lead = 0; lead < 4; lead++) begin
    clear_flags("before a stream with a missed DAC instant");
    from = status_logged;
    poll_stream(36, lead, 40 + 7 * lead, 32'h0, 1);
    if (first_wait != lead)
      fail($sformatf("missed instant: first sample taken %0d cycles after it appeared, the DAC was set to %0d", first_wait, lead));
    if (flag_wait_longest < 4)
      fail($sformatf("missed instant at DAC phase %0d: no sample waited four cycles", lead));
    expect_flags(ST_STREAM_START | ST_OUT_LATE, $sformatf("after one missed DAC instant at DAC phase %0d", lead));
    $display("events: one missed DAC instant, DAC phase %0d, longest wait %0d cycles, %0d reads", lead,
             flag_wait_longest, reads_since(from));
  end

  // A run of missed instants stalls the datapath, and the source then
  // offers held symbols in the cycle after the handshake before them.
  for (int lead = 0; lead < 4; lead++) begin
    clear_flags("before a stream with a run of missed DAC instants");
    from         = status_logged;
    back_to_back = flag_back_to_back;
    poll_stream(60, lead, 45, 32'h0, PAUSE_INSTANTS);
    back_to_back = flag_back_to_back - back_to_back;
    if (back_to_back == 0)
      fail($sformatf("%0d missed instants at DAC phase %0d: no symbol offered in the cycle after the handshake before it",
                     PAUSE_INSTANTS, lead), "pause setup");
    expect_flags(ST_STREAM_START | ST_OUT_LATE, $sformatf("after %0d missed DAC instants at DAC phase %0d",
                                                          PAUSE_INSTANTS, lead));
    $display("events: %0d missed DAC instants, DAC phase %0d, longest wait %0d cycles, %0d symbols offered back to back, %0d reads",
             PAUSE_INSTANTS, lead, flag_wait_longest, back_to_back, reads_since(from));
  end
  pace_check  = 1'b0;
  pace_locked = 1'b0;
endtask

// ----------------------------------------------------------------------------
// A missed instant that sets no flag
// ----------------------------------------------------------------------------

localparam int UNFLAGGED_SYMBOLS    = 12;
localparam int UNFLAGGED_SLOT_PHASE = 1;

// The DAC misses the instant in which a sample of a line-rate stream first
// shows at the port, and its next instant comes three cycles later. The
// sample waits three cycles, as in nominal operation, so only STREAM_START
// is set, although it and every later sample leave one DAC period late.
// Each handshake is counted in DAC instants, missed ones included, from the
// instant in which the stream's first sample appears 24 cycles after its
// symbol. A symbol offered late_by cycles after its time brings a sample of
// mid-stream to the port in the cycle of its instant.
task automatic unflagged_miss(input int missed, input int late_by, input int dac_phase, input string what);
  longint from;
  int     first;
  int     late_symbol;
  int     sample;
  int     head;
  longint head_at;
  longint anchor;
  longint missed_at;
  longint appeared_at;
  longint taken_at;
  int     off_delay;
  string  off_text;
  clear_flags({"before ", what});
  from        = status_logged;
  first       = sym_next;
  late_symbol = first + missed / 3;
  head        = -1;
  head_at     = -1;
  anchor      = -1;
  missed_at   = -1;
  appeared_at = -1;
  taken_at    = -1;
  off_delay   = 0;
  off_text    = "";
  flag_wait_longest = 0;

  // Samples after the first follow the slot grid, which runs from the
  // release of the core reset, so the first symbol is taken at a fixed
  // slot phase. It is offered at the second edge from here.
  while ((cycle + 2 - flag_inactive_last) % 3 != UNFLAGGED_SLOT_PHASE)
    @(negedge clk);
  start_line_stream(UNFLAGGED_SYMBOLS, 0);
  sym_rate_acc   = 115000 - 10762 + $urandom_range(10761);
  pace_remainder = dac_phase;
  if (late_by > 0)
    sym_stop = late_symbol;
  flag_polling = 1'b1;
  fork
    poll_flags();

    // first instant, late symbol and miss
    begin
      while (accepted == first)
        @(negedge clk);
      while (cycle < symbol_cycle[first] + FIRST_LATENCY - 1)
        @(negedge clk);
      anchor = dac_instants + 1;
      if (late_by > 0) begin
        while (sym_next < late_symbol || sym_credit == 0)
          @(negedge clk);
        wait_cycles(late_by - 1);
        sym_stop = first + UNFLAGGED_SYMBOLS;
      end
      while (dac_instants < anchor + missed - 1)
        @(negedge clk);
      dac_skip = 1;
    end

    // instants at each handshake
    begin
      while (anchor < 0)
        @(negedge clk);
      while (delivered < 3 * (first + UNFLAGGED_SYMBOLS)) begin
        sample = delivered - 3 * first;
        if (dac_instants == anchor + missed && missed_at < 0)
          missed_at = cycle;
        if (dac_valid && head != sample) begin
          head    = sample;
          head_at = cycle;
        end
        if (dac_valid && dac_ready) begin
          if (sample == missed) begin
            appeared_at = head_at;
            taken_at    = cycle;
          end
          if (dac_instants - anchor != sample + int'(sample >= missed)) begin
            if (off_delay == 0)
              off_text = $sformatf("sample %0d left %0d instants after the first", sample, dac_instants - anchor);
            off_delay++;
          end
        end
        @(negedge clk);
      end
      wait_cycles(30);
      flag_polling = 1'b0;
    end
  join

  if (appeared_at != missed_at || taken_at != missed_at + 3)
    fail($sformatf("%s: sample %0d shown from cycle %0d and taken in cycle %0d, instant missed in cycle %0d",
                   what, missed, appeared_at, taken_at, missed_at), "unflagged setup");
  if (flag_wait_longest != 3)
    fail($sformatf("%s: the longest wait at the port was %0d cycles, expected 3", what, flag_wait_longest));
  if (off_delay > 0)
    fail($sformatf("%s: %0d samples off the delay of the first instant and one missed instant, first %s", what,
                   off_delay, off_text), "unflagged delay");
  if (flags_seen_since(from) !== ST_STREAM_START)
    fail($sformatf("%s: STATUS reads during the stream showed the flags %h, expected STREAM_START alone", what,
                   flags_seen_since(from)), "unflagged");
  expect_flags(ST_STREAM_START, {"after ", what});
  $display("events: %s, instant missed in cycle %0d, sample %0d shown from cycle %0d and taken in cycle %0d, longest wait %0d cycles, %0d samples off the delay, %0d reads",
           what, missed_at, missed, appeared_at, taken_at, flag_wait_longest, off_delay, reads_since(from));
endtask

// From a DAC phase of 1815, the instant after a stream's first follows it
// by three cycles. At the slot phase above, DAC phases from about 2400 also
// bring the first sample of a symbol 2 or 3 cycles late to the port in the
// cycle of its instant.
task automatic events_unflagged_miss();
  lock_dac();
  pace_check = 1'b1;
  unflagged_miss(0, 0, 2500, "missed first instant");
  for (int late = 2; late <= 3; late++)
    unflagged_miss(18, late, 2800, $sformatf("symbol 6 late by %0d cycles and its first instant missed", late));
  pace_check  = 1'b0;
  pace_locked = 1'b0;
endtask

// ----------------------------------------------------------------------------
// An extra ask between two instants
// ----------------------------------------------------------------------------

localparam int ASK_SYMBOLS      = 32;
localparam int ASK_CLEAR_SAMPLE = 30;
localparam int ASK_FROM_SAMPLE  = 54;
localparam int ASK_LAST_SAMPLE  = 78;
localparam int ASK_READ_AFTER   = 1000;

// Cycles from the paced DAC's instant in this cycle to its next one
function automatic int instant_gap();
  int gap;
  gap = 1;
  while (dac_acc + gap * dac_step < dac_period)
    gap++;
  return gap;
endfunction

// A line-rate stream into the locked DAC, with the flags cleared once it is
// settled. The DAC then raises dac_ready for one more cycle, distance cycles
// after an instant whose next instant is gap cycles later, and the sample
// that waits at the port leaves at once. Distance 0 makes no extra ask.
// When no ask found the port empty and a STATUS read showed OUT_EMPTY before
// a short span could set it, alone gives the distance from the handshake
// before to the first handshake with a lead of one cycle or more, and it is
// 0 otherwise.
task automatic extra_ask(input int lead, input int distance, input int gap, output int alone);
  string       what;
  longint      from;
  longint      quiet_from;
  int          first;
  int          taken;
  longint      instant_at;
  longint      asked_at;
  longint      next_at;
  longint      empty_asks;
  longint      lead_handshakes;
  longint      leads_before_ask;
  longint      reads_before_ask;
  longint      short_spans;
  longint      long_spans;
  longint      span_from;
  longint      long_from;
  bit          ask_leads;
  logic [31:0] before_clear;
  logic [31:0] before_ask;
  int          distance_before;
  int          distance_after;
  alone = 0;
  if (distance == 0)
    what = $sformatf("locked DAC at lead %0d without an extra ask", lead);
  else
    what = $sformatf("extra ask in cycle %0d of %0d between two instants, lead %0d", distance, gap, lead);
  clear_flags({"before ", what});
  from             = status_logged;
  first            = sym_next;
  taken            = -1;
  instant_at       = -1;
  asked_at         = -1;
  empty_asks       = flag_empty_asks;
  lead_handshakes  = flag_lead_handshakes;
  short_spans      = flag_short_spans;
  long_spans       = flag_long_spans;
  leads_before_ask = 0;
  reads_before_ask = 0;
  ask_leads        = 1'b0;
  flag_clear_done  = -1;
  pace_check       = 1'b1;
  start_line_stream(ASK_SYMBOLS, lead);
  flag_polling = 1'b1;
  fork
    poll_flags();
    begin
      wait_delivered(3 * first + ASK_CLEAR_SAMPLE, 2000);
      before_clear    = flags_seen_since(from);
      flag_clear_word = CMD_CLEAR_ALL;
      while (flag_clear_done < 0)
        @(negedge clk);
      quiet_from = status_logged;
      wait_delivered(3 * first + ASK_FROM_SAMPLE, 2000);

      // The ask is made at the falling edge, once dac_valid shows that the
      // sample waits, because a sample need not be at the port in the cycle
      // after an instant. drive_dac sets dac_ready again at the next edge.
      if (distance > 0) begin
        pace_check = 1'b0;
        while (asked_at < 0) begin
          @(negedge clk);
          if (delivered >= 3 * first + ASK_LAST_SAMPLE)
            abort_run($sformatf("%s: no instant found with a sample waiting %0d cycles after it", what, distance));
          if (!(dac_valid && dac_ready) || instant_gap() != gap)
            continue;
          instant_at = cycle;
          wait_cycles(distance);
          if (dac_valid && !dac_ready) begin
            before_ask       = flags_seen_since(quiet_from);
            leads_before_ask = flag_lead_handshakes;
            reads_before_ask = status_logged;
            taken            = delivered;
            asked_at         = cycle;
            dac_ready        = 1'b1;
            flag_short_span_from = -1;
            flag_long_span_from  = -1;
          end
        end
        @(negedge clk);
        ask_leads = (flag_lead_handshakes != leads_before_ask);
      end else begin
        asked_at = cycle;
      end

      wait_drained(2000);
      while (cycle < asked_at + ASK_READ_AFTER)
        @(negedge clk);
      flag_polling = 1'b0;
    end
  join

  if (first_wait != lead)
    fail($sformatf("%s: first sample taken %0d cycles after it appeared", what, first_wait), "extra ask setup");
  if (before_clear !== ST_STREAM_START)
    fail($sformatf("%s: STATUS reads before the clear showed the flags %h, expected STREAM_START alone", what,
                   before_clear), "extra ask");
  if (distance == 0) begin
    pace_check      = 1'b0;
    empty_asks      = flag_empty_asks - empty_asks;
    lead_handshakes = flag_lead_handshakes - lead_handshakes;
    short_spans     = flag_short_spans - short_spans;
    long_spans      = flag_long_spans - long_spans;
    if (flags_seen_since(quiet_from) !== 32'h0)
      fail($sformatf("%s: STATUS reads after the clear showed the flags %h", what, flags_seen_since(quiet_from)),
           "extra ask");
    if (empty_asks != 0 || lead_handshakes != 0 || short_spans != 0 || long_spans != 0)
      fail($sformatf("%s: %0d asks found the port empty, %0d handshakes had a lead of one cycle or more, %0d spans were short and %0d long",
                     what, empty_asks, lead_handshakes, short_spans, long_spans), "extra ask setup");
    expect_flags(32'h0, {"after a ", what});
    $display("events: %s, first instant %0d cycles after the first sample, %0d reads", what, first_wait,
             reads_since(from));
    return;
  end

  // handshakes around the ask, as seen at the port
  next_at         = (taken + 1 < delivered) ? sample_cycle[taken + 1] : -1;
  empty_asks      = flag_empty_asks - empty_asks;
  lead_handshakes = flag_lead_handshakes - lead_handshakes;
  if (before_ask !== 32'h0)
    fail($sformatf("%s: STATUS reads between the clear and the ask showed the flags %h", what, before_ask),
         "extra ask");
  if (sample_cycle[taken] != asked_at || sample_cycle[taken - 1] != instant_at)
    fail($sformatf("%s: samples %0d and %0d left in cycles %0d and %0d, the instant was in cycle %0d and the ask in %0d",
                   what, taken - 1, taken, sample_cycle[taken - 1], sample_cycle[taken], instant_at, asked_at),
         "extra ask setup");
  if (lead_handshakes == 0)
    fail($sformatf("%s: no handshake had a lead of one cycle or more", what), "extra ask setup");
  if (distance <= 2 && !ask_leads)
    fail($sformatf("%s: the ask %0d cycles after the handshake before it had a lead under one cycle", what, distance),
         "extra ask setup");
  // A later ask that finds the port empty takes the delay back, and the
  // span that shows it is long and sets OUT_LATE.
  long_from = flag_long_span_from;
  expect_flags(ST_OUT_EMPTY | ((long_from >= 0) ? ST_OUT_LATE : 32'h0), {"after an ", what});
  if (long_from >= 0 && empty_asks == 0)
    fail($sformatf("%s: a long span flagged from cycle %0d, and no ask found the port empty", what, long_from),
         "extra ask");

  // First handshake with a lead, no ask on an empty port, and OUT_EMPTY
  // read before the short span that follows the move of the delay.
  span_from       = flag_short_span_from;
  distance_before = int'(asked_at - instant_at);
  distance_after  = (next_at < 0) ? 0 : int'(next_at - asked_at);
  if (empty_asks == 0 && flags_read_before(reads_before_ask, ST_OUT_EMPTY, span_from))
    alone = ask_leads ? distance_before : distance_after;
  $display("events: %s, handshakes in cycles %0d, %0d and %0d, %0d handshakes with a lead (the ask %0s), %0d asks on an empty port, short span flagged from cycle %0d, long span from cycle %0d, %0d reads",
           what, instant_at, asked_at, next_at, lead_handshakes, ask_leads ? "among them" : "not among them", empty_asks,
           span_from, long_from, reads_since(from));
endtask

// At every lead, the extra ask comes 1 or 2 cycles after an instant that
// the next follows by 3 or 4 cycles, and 3 cycles after one that the next
// follows by 4. At some leads a later instant also finds the port empty, so
// some stream must set OUT_EMPTY through handshakes with a lead alone, the
// first of them 1 cycle after the handshake before, and some with the first
// 2 cycles after. An ask 3 cycles after an instant has a lead of one cycle
// only when the lead at the instant was 225/512 cycle or more, which
// depends on the DAC phase.
task automatic events_extra_ask();
  int alone;
  int alone_streams [4];
  alone_streams = '{0, 0, 0, 0};
  lock_dac();
  extra_ask(1, 0, 0, alone);
  for (int lead = 0; lead < 4; lead++)
    for (int distance = 1; distance <= 3; distance++)
      for (int gap = 3; gap <= 4; gap++)
        if (distance < gap) begin
          extra_ask(lead, distance, gap, alone);
          alone_streams[alone]++;
        end
  for (int distance = 1; distance <= 2; distance++)
    if (alone_streams[distance] == 0)
      fail($sformatf("no extra ask set OUT_EMPTY through handshakes with a lead alone, the first %0d cycles after the one before",
                     distance), "extra ask setup");
  $display("events: extra asks set OUT_EMPTY through handshakes with a lead alone, the first 1 cycle after the one before in %0d streams, 2 cycles in %0d, 3 cycles in %0d",
           alone_streams[1], alone_streams[2], alone_streams[3]);
  pace_check  = 1'b0;
  pace_locked = 1'b0;
endtask

// ----------------------------------------------------------------------------
// Fast stretches of the DAC
// ----------------------------------------------------------------------------

localparam int FAST_SYMBOLS      = 56;
localparam int FAST_SLOT_PHASE   = 0;
localparam int FAST_READ_AT      = 200;
localparam int FAST_CLEAR_AT     = 250;
localparam int FAST_FROM         = 284;
localparam int FAST_HOLD_FROM    = 8;
localparam int FAST_HOLD_ASKS    = 5;
localparam int FAST_SECOND_CLEAR = 60;
localparam int FAST_AFTER_MIN    = 24;
localparam int FAST_PHASES       = 5;
localparam int FAST_PERIODS      = 4;

// Symbol k of every stream is taken in cycle ceil(k * 10.68575 - 0.364)
// from the first.
localparam int FAST_SOURCE_REMAINDER = 3917;

int     fast_leads      [FAST_PHASES]  = '{1, 2, 2, 3, 3};
int     fast_remainders [FAST_PHASES]  = '{1700, 400, 2000, 2400, 3200};
int     fast_periods    [FAST_PERIODS] = '{3000, 3200, 3400, 3500};
int     fast_stretches  = 0;
int     fast_moved      = 0;
int     fast_flagged    = 0;
longint fast_nominal    = 0;

// example stream
localparam int EXAMPLE_ASKS      = 8;
localparam int EXAMPLE_FIRST_ASK = 287;
localparam int EXAMPLE_LAST_ASK  = 308;

// Instant j of the example stream, in cycles from its first symbol
function automatic longint example_instant(int j);
  return longint'($ceil(4.6364 + j * 3.56192));
endfunction

// A line-rate stream into the locked DAC, which makes one fast stretch at
// the given period (period 0 makes none) from the first instant at or after
// cycle from of the stream, with the given number of asks (0 for the rule of
// fast_asks). A stretch from FAST_FROM follows a STATUS read that must show
// STREAM_START alone and a clear. A stretch from earlier runs through the
// first-sample hold. With second_clear the flags are read and cleared again
// once the stretch is over.
//
// Each handshake is counted in DAC instants from the stream's first symbol.
// A stream without a stretch gives the count of every sample less its
// index, and the samples of the same DAC phase that leave before a stretch
// must keep it. The delay moved when every sample after the stretch leaves
// one instant earlier.
task automatic fast_stretch(input int lead, input int remainder, input int period, input int asks, input int from,
                            input bit second_clear, input bit example, input string what);
  int          first;
  longint      start;
  longint      start_instants;
  longint      relative;
  longint      cleared_at;
  int          sample;
  longint      offset;
  int          prior;
  int          prior_off;
  int          during;
  int          empty_asks;
  int          later;
  int          later_early;
  int          later_off;
  int          instant;
  int          example_off;
  string       example_text;
  bit          moved;
  bit          flagged;
  logic [31:0] status;
  logic [31:0] status_before;
  wait_drained(2000);
  clear_flags({"before ", what});
  first          = sym_next;
  start          = -1;
  start_instants = 0;
  cleared_at     = -1;
  prior          = 0;
  prior_off      = 0;
  during         = 0;
  empty_asks     = 0;
  later          = 0;
  later_early    = 0;
  later_off      = 0;
  instant        = 0;
  example_off    = 0;
  example_text   = "";
  status_before  = 32'h0;
  fast_first     = -1;
  fast_last      = -1;
  fast_period    = period;
  fast_asks      = asks;
  pace_check     = 1'b1;

  // first symbol at a fixed slot phase, offered at the second edge from here
  while ((cycle + 2 - flag_inactive_last) % 3 != FAST_SLOT_PHASE)
    @(negedge clk);
  start_line_stream(FAST_SYMBOLS, lead);
  sym_rate_acc   = 115000 - 10762 + FAST_SOURCE_REMAINDER;
  pace_remainder = remainder;
  fork
    // host
    begin
      while (accepted == first)
        @(negedge clk);
      start          = symbol_cycle[first];
      start_instants = dac_instants;
      if (from > FAST_CLEAR_AT) begin
        while (cycle < start + FAST_READ_AT)
          @(negedge clk);
        expect_flags(ST_STREAM_START, {what, ", before the clear"});
        while (cycle < start + FAST_CLEAR_AT)
          @(negedge clk);
        write_reg(REG_CMD, CMD_CLEAR_ALL);
        cleared_at = write_taken() - start;
        if (fast_first >= 0)
          fail($sformatf("%s: the clear was answered after the stretch started in cycle %0d", what, fast_first - start),
               "fast stretch setup");
      end
      if (second_clear) begin
        while (fast_last < 0 || cycle < fast_last + FAST_SECOND_CLEAR)
          @(negedge clk);
        read_status(status_before);
        write_reg(REG_CMD, CMD_CLEAR_ALL);
        cleared_at = write_taken() - start;
      end
    end

    // stretch
    begin
      while (accepted == first)
        @(negedge clk);
      if (period > 0) begin
        fast_from = symbol_cycle[first] + from;
        while (cycle < fast_from - 1)
          @(negedge clk);
        pace_check = 1'b0;
      end
    end

    // handshakes against the instants
    begin
      while (delivered < 3 * (first + FAST_SYMBOLS)) begin
        if (dac_ready && !dac_valid && fast_first >= 0 && (fast_last < 0 || cycle <= fast_last))
          empty_asks++;
        if (dac_valid && dac_ready) begin
          sample = delivered - 3 * first;
          offset = dac_instants - start_instants - sample;
          if (period == 0 && prior == 0)
            fast_nominal = offset;
          if (fast_first < 0 || cycle < fast_first) begin
            if (offset != fast_nominal)
              prior_off++;
            prior++;
          end else if (fast_last < 0 || cycle <= fast_last) begin
            during++;
          end else begin
            later++;
            if (offset == fast_nominal - 1)
              later_early++;
            else if (offset != fast_nominal)
              later_off++;
          end
        end

        // dac_ready of the example in each cycle from its first symbol
        if (example && start >= 0) begin
          relative = cycle - start;
          while (example_instant(instant) < relative)
            instant++;
          if (fast_first >= 0 && cycle >= fast_first && (fast_last < 0 || cycle <= fast_last)) begin
            if (dac_ready != (relative >= EXAMPLE_FIRST_ASK && relative <= EXAMPLE_LAST_ASK &&
                              (relative - EXAMPLE_FIRST_ASK) % 3 == 0))
              example_off++;
          end else if (dac_ready != (example_instant(instant) == relative)) begin
            example_off++;
          end
          if (example_off == 1 && example_text == "")
            example_text = $sformatf("dac_ready is %b in cycle %0d", dac_ready, relative);
        end
        @(negedge clk);
      end
    end
  join

  wait_drained(2000);
  wait_cycles(30);
  read_status(status);
  moved   = (later > 0 && later_early == later);
  flagged = (((second_clear ? status_before : status) & (ST_OUT_LATE | ST_OUT_EMPTY)) != 32'h0);

  // setup
  if (prior_off > 0)
    fail($sformatf("%s: %0d samples before the stretch left off the delay of the stream without one", what, prior_off),
         "fast stretch setup");
  if (later_off > 0)
    fail($sformatf("%s: %0d samples after the stretch left neither at the delay of the stream without one nor one instant earlier",
                   what, later_off), "fast stretch setup");
  if (period > 0 && (fast_first < 0 || fast_last < 0 || fast_count != fast_instants + 1 || during + empty_asks != fast_count))
    fail($sformatf("%s: the stretch from cycle %0d to %0d made %0d asks in %0d instants, %0d of them handshakes",
                   what, fast_first - start, fast_last - start, fast_count, fast_instants, during), "fast stretch setup");
  if (period > 0 && later < FAST_AFTER_MIN)
    fail($sformatf("%s: %0d samples after the stretch", what, later), "fast stretch setup");
  if (example) begin
    for (int k = 0; k < FAST_SYMBOLS; k++)
      if (symbol_cycle[first + k] - start != longint'($ceil(k * 10.68575 - 0.364)))
        example_off++;
    if (example_off > 0)
      fail($sformatf("%s: %0d cycles off the example, first %s", what, example_off, example_text), "fast stretch setup");
    if (!moved)
      fail($sformatf("%s: %0d of %0d samples after the stretch left one DAC period early", what, later_early, later),
           "fast stretch setup");
  end

  // verdict
  if (period == 0) begin
    if (prior != 3 * FAST_SYMBOLS || (status & ST_FLAGS) !== 32'h0)
      fail($sformatf("%s: %0d samples, STATUS reads %h after the clear, expected no flag", what, prior, status),
           "fast stretch control");
  end else begin
    fast_stretches++;
    fast_moved   += int'(moved);
    fast_flagged += int'(flagged);
    if (moved && !flagged)
      fail($sformatf("%s: every sample after the stretch (%0d) left one DAC period early and STATUS reads %h, no delay-event flag set",
                     what, later, second_clear ? status_before : status), "fast stretch");
  end
  if (period == 0)
    $display("events: %s, clear in cycle %0d, %0d samples %0d instants after the first symbol less their index, flags %h",
             what, cleared_at, prior, fast_nominal, status & ST_FLAGS);
  else if (second_clear)
    $display("events: %s, asks in cycles %0d to %0d (%0d asks, %0d instants, %0d on an empty port), %0d of %0d later samples one DAC period early, flags %h, cleared in cycle %0d, flags %h at the end",
             what, fast_first - start, fast_last - start, fast_count, fast_instants, empty_asks, later_early, later,
             status_before & ST_FLAGS, cleared_at, status & ST_FLAGS);
  else if (cleared_at >= 0)
    $display("events: %s, clear in cycle %0d, asks in cycles %0d to %0d (%0d asks, %0d instants, %0d on an empty port), %0d of %0d later samples one DAC period early, flags %h",
             what, cleared_at, fast_first - start, fast_last - start, fast_count, fast_instants, empty_asks, later_early,
             later, status & ST_FLAGS);
  else
    $display("events: %s, asks in cycles %0d to %0d (%0d asks, %0d instants, %0d on an empty port), %0d of %0d later samples one DAC period early, flags %h",
             what, fast_first - start, fast_last - start, fast_count, fast_instants, empty_asks, later_early, later,
             status & ST_FLAGS);
endtask

// Each DAC phase with no stretch, then with one stretch at each period. At
// two phases the DAC also runs fast in the first-sample hold. Five asks
// there replace four instants and end before the first sample, which then
// leaves at its instant, so the delay stays. Two longer stretches through
// the hold move it, and the flags are cleared again after them. The last
// stream, at the last DAC phase, has eight asks three cycles apart from
// cycle 287, in place of the seven instants from 287 to 308, and the DAC's
// next instant is 311.
task automatic events_fast_stretch();
  int    lead;
  int    remainder;
  string phase_text;
  fast_stretches = 0;
  fast_moved     = 0;
  fast_flagged   = 0;
  lock_dac();
  for (int phase = 0; phase < FAST_PHASES; phase++) begin
    lead       = fast_leads[phase];
    remainder  = fast_remainders[phase];
    phase_text = $sformatf("DAC phase %0d (remainder %0d)", lead, remainder);
    fast_stretch(lead, remainder, 0, 0, FAST_FROM, 1'b0, 1'b0, {phase_text, " without a stretch"});
    for (int k = 0; k < FAST_PERIODS; k++)
      fast_stretch(lead, remainder, fast_periods[k], 0, FAST_FROM, 1'b0, 1'b0,
                   $sformatf("fast stretch every %0d.%03d cycles at %s", fast_periods[k] / 1000, fast_periods[k] % 1000,
                             phase_text));
    if (phase >= FAST_PHASES - 2) begin
      fast_stretch(lead, remainder, 3000, FAST_HOLD_ASKS, FAST_HOLD_FROM, 1'b0, 1'b0,
                   {"fast stretch of five asks in the first-sample hold at ", phase_text});
      fast_stretch(lead, remainder, 3000, 0, FAST_HOLD_FROM, 1'b1, 1'b0,
                   {"fast stretch every 3.000 cycles through the first-sample hold at ", phase_text});
      fast_stretch(lead, remainder, 3500, 0, FAST_HOLD_FROM, 1'b1, 1'b0,
                   {"fast stretch every 3.500 cycles through the first-sample hold at ", phase_text});
    end
  end
  fast_stretch(3, 3200, 3000, EXAMPLE_ASKS, FAST_FROM, 1'b0, 1'b1, "fast stretch of eight asks from cycle 287");
  if (fast_moved == 0)
    fail("no fast stretch moved the delay", "fast stretch setup");
  $display("events: %0d fast stretches, %0d moved the delay, %0d flagged", fast_stretches, fast_moved, fast_flagged);
  pace_check  = 1'b0;
  pace_locked = 1'b0;
endtask

// ----------------------------------------------------------------------------
// Slow drifts of the DAC
// ----------------------------------------------------------------------------

localparam real LINE_DAC_PERIOD      = 115.0 / 32.286;
localparam real CLOCK_OFFSET         = 380.0e-6;
localparam int  DRIFT_AFTER_INSTANT  = 84;
localparam int  DRIFT_READ_AT        = 200;
localparam int  DRIFT_CLEAR_AT       = 255;
localparam int  DRIFT_READ_AFTER     = 950;
localparam int  DRIFT_TAIL           = 60;
localparam int  DRIFT_CONTROL_READ   = 2000;
localparam int  DRIFT_OFFSET_READ    = 5000;

// example stream
localparam real DRIFT_EXAMPLE_SYMBOL_PERIOD = 10.685746;
localparam real DRIFT_EXAMPLE_SYMBOL_PHASE  = 0.599;
localparam real DRIFT_EXAMPLE_PERIOD        = 3.561915;
localparam real DRIFT_EXAMPLE_PHASE         = 4.5282;
localparam real DRIFT_EXAMPLE_START         = 303.7291;
localparam real DRIFT_EXAMPLE_ASK_PERIOD    = 3.560660;
localparam int  DRIFT_EXAMPLE_ASKS          = 2836;
localparam int  DRIFT_EXAMPLE_RESUME        = 2920;

int drift_streams = 0;
int drift_moved   = 0;
int drift_flagged = 0;

function automatic longint drift_example_instant(int j);
  return longint'($ceil(DRIFT_EXAMPLE_PHASE + j * DRIFT_EXAMPLE_PERIOD));
endfunction

function automatic longint drift_example_ask(int m);
  return longint'($ceil(DRIFT_EXAMPLE_START + m * DRIFT_EXAMPLE_ASK_PERIOD));
endfunction

// A line-rate stream from both resets into a rate-locked DAC, with the
// symbol and DAC periods scaled by scale. The flags are read and cleared
// before the DAC drifts ahead from its instant 84 with the given number of
// asks, which take the place of one instant fewer, so that the last ask
// falls on the instant that it replaces and the DAC then keeps its grid one
// instant ahead. STATUS is polled, except in the example, and read
// DRIFT_READ_AFTER cycles after the last ask of the drift, or at read_at
// without one. The first symbol is taken in the given slot phase.
//
// Each handshake is counted in instants of the grid, those replaced by the
// drift included. Every sample before the drift must leave at the count of
// the first sample less its index, and the delay moved when every sample
// after it leaves one instant earlier.
task automatic drift_stream(input int slot, input real symbol_phase, input real dac_phase, input real scale,
                            input int asks, input int read_at, input bit example);
  string       what;
  int          first;
  int          length;
  real         period;
  longint      origin;
  longint      first_ask;
  longint      last_ask;
  longint      read_cycle;
  longint      read_made;
  longint      cleared_at;
  longint      from;
  longint      relative;
  int          sample;
  int          offset;
  int          nominal;
  int          prior;
  int          prior_off;
  int          empty_asks;
  int          later;
  int          later_early;
  int          later_off;
  int          departure;
  int          instant;
  int          ask;
  int          example_off;
  string       example_text;
  bit          expected_ready;
  bit          moved;
  bit          flagged;
  logic [31:0] status;

  if (example)
    what = "example drift";
  else if (asks > 0)
    what = $sformatf("drift of %0d asks (%0.1f ppm)", asks, 1.0e6 / asks);
  else
    what = "locked DAC";
  if (scale != 1.0)
    what = $sformatf("%s with both periods %0s by %0.0f ppm", what, (scale < 1.0) ? "shorter" : "longer",
                     ((scale < 1.0) ? 1.0 - scale : scale - 1.0) * 1.0e6);
  what = $sformatf("%s at DAC phase %0.4f, symbol phase %0.3f, slot phase %0d", what, dac_phase, symbol_phase, slot);

  both_reset();
  first_access(REG_ID, 32'h0, 1'b0, "ID after both resets");
  prepare_case(32'h0, 1'b0);

  // schedule of the stream and the DAC
  timed_origin = -1;
  set_dac(DAC_TIMED);
  period              = LINE_DAC_PERIOD * scale;
  timed_symbol_period = 3.0 * period;
  timed_symbol_phase  = symbol_phase;
  timed_period        = period;
  timed_phase         = dac_phase;
  timed_drift_after   = (asks > 0) ? DRIFT_AFTER_INSTANT : -1;
  timed_drift_asks    = asks;
  timed_drift_resume  = timed_drift_after + asks;
  timed_drift_start   = dac_phase + DRIFT_AFTER_INSTANT * period;
  timed_drift_period  = (asks > 0) ? period * (asks - 1) / asks : period;
  if (example) begin
    timed_symbol_period = DRIFT_EXAMPLE_SYMBOL_PERIOD;
    timed_period        = DRIFT_EXAMPLE_PERIOD;
    timed_drift_start   = DRIFT_EXAMPLE_START;
    timed_drift_period  = DRIFT_EXAMPLE_ASK_PERIOD;
  end
  timed_instant = 0;
  timed_ask     = 1;
  first_ask     = (asks > 0) ? longint'($ceil(timed_drift_start + timed_drift_period)) : -1;
  last_ask      = (asks > 0) ? longint'($ceil(timed_drift_start + asks * timed_drift_period)) : -1;
  read_cycle    = (asks > 0) ? last_ask + DRIFT_READ_AFTER : read_at;
  length        = int'($ceil((read_cycle + DRIFT_TAIL) / timed_symbol_period));
  if (sym_next + length > MAX_SYMBOLS)
    abort_run($sformatf("%s: %0d symbols from symbol %0d, the bench holds %0d", what, length, sym_next, MAX_SYMBOLS));

  // first offer in the slot phase, counted from the release edge 7
  origin = cycle + 8;
  while ((origin - flag_inactive_last - 1) % 3 != slot)
    origin++;
  first        = sym_next;
  timed_first  = first;
  timed_origin = origin;
  sym_mode     = SYM_TIMED;
  sym_stop     = first + length;

  cleared_at   = -1;
  read_made    = -1;
  from         = 0;
  nominal      = 0;
  prior        = 0;
  prior_off    = 0;
  empty_asks   = 0;
  later        = 0;
  later_early  = 0;
  later_off    = 0;
  instant      = 0;
  ask          = 1;
  example_off  = 0;
  example_text = "";
  status       = 32'h0;
  fork
    // host
    begin
      while (cycle < origin + DRIFT_READ_AT)
        @(negedge clk);
      expect_flags(ST_STREAM_START, {what, ", before the clear"});
      while (cycle < origin + DRIFT_CLEAR_AT)
        @(negedge clk);
      write_reg(REG_CMD, CMD_CLEAR_ALL);
      cleared_at = write_taken() - origin;
      if (asks > 0 && cycle >= origin + first_ask)
        fail($sformatf("%s: the clear was answered after the drift started in cycle %0d", what, first_ask),
             "drift setup");
      from = status_logged;
      if (example) begin
        while (cycle < origin + read_cycle)
          @(negedge clk);
      end else begin
        flag_polling = 1'b1;
        fork
          poll_flags();
          begin
            while (cycle < origin + read_cycle)
              @(negedge clk);
            flag_polling = 1'b0;
          end
        join
      end
      read_made = cycle - origin;
      read_status(status);
    end

    // handshakes against the instants
    begin
      while (delivered < 3 * (first + length)) begin
        relative = cycle - origin;
        if (dac_ready && !dac_valid && delivered > 3 * first)
          empty_asks++;
        if (dac_valid && dac_ready) begin
          sample = delivered - 3 * first;
          offset = timed_instant - sample;
          if (sample == 0)
            nominal = offset;
          if (asks == 0 || relative < first_ask) begin
            prior++;
            if (offset != nominal)
              prior_off++;
          end else if (relative > last_ask) begin
            later++;
            if (offset == nominal - 1)
              later_early++;
            else if (offset != nominal)
              later_off++;
          end
        end

        // dac_ready of the example in each cycle from its first symbol
        if (example && relative >= 0) begin
          while (drift_example_instant(instant) < relative)
            instant++;
          while (ask <= DRIFT_EXAMPLE_ASKS && drift_example_ask(ask) < relative)
            ask++;
          expected_ready = (drift_example_instant(instant) == relative &&
                            (instant <= DRIFT_AFTER_INSTANT || instant >= DRIFT_EXAMPLE_RESUME)) ||
                           (ask <= DRIFT_EXAMPLE_ASKS && drift_example_ask(ask) == relative);
          if (dac_ready !== expected_ready) begin
            if (example_off == 0)
              example_text = $sformatf("dac_ready is %b in cycle %0d", dac_ready, relative);
            example_off++;
          end
        end
        @(negedge clk);
      end
    end
  join
  moved   = (later > 0 && later_early == later);
  flagged = ((status & (ST_OUT_LATE | ST_OUT_EMPTY)) != 32'h0);

  // setup
  if (prior_off > 0)
    fail($sformatf("%s: %0d of %0d samples before the drift left off the delay of the first sample", what, prior_off,
                   prior), "drift setup");
  if (later_off > 0)
    fail($sformatf("%s: %0d samples after the drift left neither at the delay of the first sample nor one instant earlier",
                   what, later_off), "drift setup");
  if (asks > 0 && (timed_ask != asks + 1 || later == 0 || read_made >= sample_cycle[3 * (first + length) - 1] - origin))
    fail($sformatf("%s: %0d of %0d asks made, %0d samples after the drift, STATUS read in cycle %0d", what,
                   timed_ask - 1, asks, later, read_made), "drift setup");
  if (example) begin
    for (int k = 0; k < length; k++) begin
      if (symbol_cycle[first + k] - origin != longint'($ceil(k * DRIFT_EXAMPLE_SYMBOL_PERIOD - DRIFT_EXAMPLE_SYMBOL_PHASE)))
        example_off++;
      departure = int'(sample_cycle[3 * (first + k)] - symbol_cycle[first + k]);
      if (sample_cycle[3 * (first + k)] - origin < first_ask && (departure < 26 || departure > 27))
        example_off++;
      if (sample_cycle[3 * (first + k)] - origin > last_ask && (departure < 22 || departure > 23))
        example_off++;
    end
    if (example_off > 0 || empty_asks > 0 || !moved)
      fail($sformatf("%s: %0d cycles off the example, first %s, %0d asks on an empty port, %0d of %0d later samples one DAC period early",
                     what, example_off, example_text, empty_asks, later_early, later), "drift setup");
  end

  // verdict
  if (asks == 0) begin
    if ((status & ST_FLAGS) !== 32'h0)
      fail($sformatf("%s: STATUS reads %h after the clear, expected no flag", what, status), "drift control");
    $display("events: %s, clear in cycle %0d, %0d samples at instant %0d less their index, %0d asks on an empty port, STATUS %h in cycle %0d, %0d reads",
             what, cleared_at, prior, nominal - 1, empty_asks, status, read_made, reads_since(from));
  end else begin
    drift_streams++;
    drift_moved   += int'(moved);
    drift_flagged += int'(flagged);
    if (moved && !flagged)
      fail($sformatf("%s: every sample after the drift (%0d) left one DAC period early and STATUS reads %h, no delay-event flag set",
                     what, later, status), "drift");
    $display("events: %s, clear in cycle %0d, asks in cycles %0d to %0d, %0d asks on an empty port, %0d of %0d later samples one DAC period early, STATUS %h in cycle %0d, %0d reads",
             what, cleared_at, first_ask, last_ask, empty_asks, later_early, later, status, read_made, reads_since(from));
  end
  sym_mode = SYM_OFF;
  set_dac(DAC_LOW);
  timed_origin = -1;
endtask

// Drifts from 100 to 380 ppm, one of them the 32.29 MS/s DAC. Five start
// at DAC phases at which the first sample waits 2 or 3 cycles for its
// instant, and every ask of the drift finds a sample. The drift at 380 ppm
// leaves it no wait, and one of its asks finds the port empty. Each stream
// is repeated without the drift, and one more runs with clk 380 ppm off the
// symbol clock in each direction.
task automatic events_drift();
  drift_streams = 0;
  drift_moved   = 0;
  drift_flagged = 0;
  drift_stream(0, DRIFT_EXAMPLE_SYMBOL_PHASE, DRIFT_EXAMPLE_PHASE, 1.0, DRIFT_EXAMPLE_ASKS, 0, 1'b1);
  drift_stream(1, 0.60, 0.30, 1.0, 10000, 0, 1'b0);
  drift_stream(2, 0.60, 1.25, 1.0, 8072, 0, 1'b0);
  drift_stream(0, 0.10, 0.90, 1.0, 5000, 0, 1'b0);
  drift_stream(0, 0.60, 0.60, 1.0, 3333, 0, 1'b0);
  drift_stream(1, 0.10, 2.40, 1.0, 2632, 0, 1'b0);
  if (drift_moved == 0)
    fail("no drift moved the delay", "drift setup");
  $display("events: %0d drifts, %0d moved the delay, %0d flagged", drift_streams, drift_moved, drift_flagged);

  drift_stream(0, DRIFT_EXAMPLE_SYMBOL_PHASE, DRIFT_EXAMPLE_PHASE, 1.0, 0, DRIFT_CONTROL_READ, 1'b0);
  drift_stream(1, 0.60, 0.30, 1.0, 0, DRIFT_CONTROL_READ, 1'b0);
  drift_stream(2, 0.60, 1.25, 1.0, 0, DRIFT_CONTROL_READ, 1'b0);
  drift_stream(0, 0.10, 0.90, 1.0, 0, DRIFT_CONTROL_READ, 1'b0);
  drift_stream(0, 0.60, 0.60, 1.0, 0, DRIFT_CONTROL_READ, 1'b0);
  drift_stream(1, 0.10, 2.40, 1.0, 0, DRIFT_CONTROL_READ, 1'b0);
  drift_stream(1, 0.30, 1.20, 1.0 - CLOCK_OFFSET, 0, DRIFT_OFFSET_READ, 1'b0);
  drift_stream(2, 0.65, 2.90, 1.0 + CLOCK_OFFSET, 0, DRIFT_OFFSET_READ, 1'b0);
endtask

// The DAC starts well after the first sample is at the port.
task automatic events_late_dac();
  longint from;
  int     first;
  clear_flags("before a stream with a late DAC");
  from  = status_logged;
  first = sym_next;
  set_dac(DAC_LOW);
  flag_wait_longest = 0;
  start_line_stream(30, -1);
  flag_polling = 1'b1;
  fork
    poll_flags();
    begin
      while (delivered == 3 * first && !dac_valid)
        @(negedge clk);
      wait_cycles(9);
      lock_dac();
      wait_drained(3000);
      wait_cycles(30);
      flag_polling = 1'b0;
    end
  join
  if (flag_wait_longest < 9)
    fail($sformatf("late DAC: the first sample waited %0d cycles", flag_wait_longest));
  expect_flags(ST_STREAM_START | ST_OUT_LATE, "after a stream whose DAC started late");
  $display("events: DAC started after the first sample waited %0d cycles, %0d reads", flag_wait_longest,
           reads_since(from));
endtask

// A DAC that takes one sample every fourth cycle fills the buffer and
// stalls the datapath, while no sample waits four cycles.
task automatic events_stall();
  longint from;
  longint waits;
  longint long_spans;
  clear_flags("before the stall stream");
  from = status_logged;
  set_dac(DAC_PACED);
  dac_step   = 1;
  dac_period = 4;
  waits      = event_total[2 * FLAG_LATE] - flag_long_spans;
  long_spans = flag_long_spans;
  poll_stream(80, -1, -1, 32'h0, 0);
  if (flag_wait_longest > 3)
    fail($sformatf("stall stream: a sample waited %0d cycles for a DAC taking one every fourth cycle", flag_wait_longest));
  if (event_total[2 * FLAG_LATE] - flag_long_spans != waits)
    fail("stall stream: the bench saw a sample wait four cycles");
  if ((flags_seen_since(from) & ST_OUT_LATE) === 32'h0)
    fail("stall stream: no STATUS read showed OUT_LATE while the buffer was full");
  expect_flags(ST_STREAM_START | ST_OUT_LATE, "after the stall stream");
  $display("events: DAC every fourth cycle, longest wait %0d cycles, stall possible in %0d cycles, %0d long spans, %0d reads",
           flag_wait_longest, event_total[2 * FLAG_LATE + 1], flag_long_spans - long_spans, reads_since(from));
  dac_step   = 3229;
  dac_period = 11500;
endtask

// A DAC with dac_ready held high asks between samples during a stream.
task automatic events_empty();
  longint from;
  clear_flags("before a stream into a DAC that is always ready");
  from = status_logged;
  set_dac(DAC_HIGH);
  poll_stream(20, -1, -1, 32'h0, 0);
  expect_flags(ST_STREAM_START | ST_OUT_EMPTY, "after a stream into a DAC with dac_ready high");
  $display("events: dac_ready held high, %0d reads", reads_since(from));
endtask

// dac_ready high for exactly the given number of cycles from the next one,
// called at a falling edge
task automatic ready_for(input int count);
  dac_mode = DAC_HIGH;
  repeat (count)
    @(negedge clk);
  dac_mode = DAC_LOW;
endtask

// A symbol taken in the cycle in which the last sample of the stream before
// it leaves is pending while it waits for its slot, with nothing in the
// datapath or the buffer. The DAC asks only then, and once more in each
// later trial.
task automatic events_held_symbol();
  int first;
  for (int trial = 0; trial < 3; trial++) begin
    clear_flags("before a symbol held behind the last sample");
    set_dac(DAC_LOW);
    first = sym_next;
    offer_at(cycle, 1);
    while (!dac_valid)
      @(negedge clk);
    wait_cycles(10);
    ready_for(2);
    wait_cycles(3);

    // symbol and last sample in the next cycle, then the DAC asks
    sym_mode = SYM_FULL;
    sym_stop = sym_next + 1;
    ready_for(2 + trial);
    while (delivered < 3 * first + 3 || !dac_valid)
      @(negedge clk);
    wait_cycles(10);
    set_dac(DAC_HIGH);
    wait_drained(2000);
    wait_cycles(10);
    if (symbol_cycle[first + 1] != sample_cycle[3 * first + 2])
      fail($sformatf("held symbol, trial %0d: taken in cycle %0d, the last sample before it left in cycle %0d", trial,
                     symbol_cycle[first + 1], sample_cycle[3 * first + 2]));
    expect_flags(ST_FLAGS, $sformatf("after the DAC asked while only a held symbol was pending (trial %0d)", trial));
  end
  $display("events: the DAC asked while only a held symbol was pending");
endtask

// ----------------------------------------------------------------------------
// Clears
// ----------------------------------------------------------------------------

// A few symbols into a stopped DAC, then a DAC that is always ready: each
// flag is set.
task automatic set_all_flags();
  set_dac(DAC_LOW);
  set_source(SYM_FULL, sym_next + 6);
  wait_cycles(80);
  set_dac(DAC_HIGH);
  wait_drained(2000);
  wait_cycles(10);
  expect_flags(ST_FLAGS, "after a stream into a stopped DAC");
endtask

task automatic events_clears();
  logic [31:0] status;
  logic [1:0]  resp;
  longint      from;
  logic [31:0] masks [3];
  masks = '{CMD_CLEAR_START, CMD_CLEAR_LATE, CMD_CLEAR_EMPTY};

  // each flag alone, a zero write, reads that leave the flags
  for (int f = 0; f < FLAG_COUNT; f++) begin
    set_all_flags();
    write_reg(REG_CMD, masks[f]);
    expect_flags(ST_FLAGS & ~masks[f], $sformatf("after a clear of %s alone", flag_names[f]));
    write_reg(REG_CMD, 32'h0);
    expect_flags(ST_FLAGS & ~masks[f], "after a CMD write of 0");
    expect_flags(ST_FLAGS & ~masks[f], "after a second STATUS read");
  end

  // byte strobes apply to CMD, and a clear goes with a command
  set_all_flags();
  write_word(REG_CMD, CMD_CLEAR_ALL, 4'b1110, resp);
  expect_flags(ST_FLAGS, "after a clear without the strobe of byte 0");
  write_word(REG_CMD, CMD_CLEAR_LATE | CMD_COMMIT, 4'b0001, resp);
  expect_flags(ST_STREAM_START | ST_OUT_EMPTY, "after a clear of OUT_LATE with CMD.COMMIT");
  write_reg(REG_CMD, CMD_CLEAR_ALL);
  expect_flags(32'h0, "after a clear of all flags");

  // OUT_EMPTY cleared while a DAC that is always ready keeps asking
  set_dac(DAC_HIGH);
  from = status_logged;
  flag_clear_done = -1;
  poll_stream(40, -1, 45, CMD_CLEAR_EMPTY, 0);
  if (flag_clear_done < 0)
    fail("the clear of OUT_EMPTY during the stream was not made");
  if ((flags_seen_since(from) & ST_OUT_EMPTY) === 32'h0)
    fail("OUT_EMPTY never read 1 during a stream into a DAC with dac_ready high");
  expect_flags(ST_STREAM_START | ST_OUT_EMPTY, "after OUT_EMPTY was cleared while its events went on");

  // OUT_LATE cleared while the buffer is full and the datapath stalls
  clear_flags("before a stall held by a stopped DAC");
  set_dac(DAC_LOW);
  set_source(SYM_FULL, sym_next + 12);
  wait_cycles(150);
  expect_flags(ST_STREAM_START | ST_OUT_LATE, "with the DAC stopped behind a full buffer");
  write_reg(REG_CMD, CMD_CLEAR_LATE);
  expect_flags(ST_STREAM_START | ST_OUT_LATE, "after OUT_LATE was cleared while the datapath stalls");
  set_dac(DAC_HIGH);
  wait_drained(2000);

  // An unbroken wait is one OUT_LATE event however long it lasts. One
  // symbol gives three samples, too few for a stall.
  clear_flags("before one symbol into a stopped DAC");
  set_dac(DAC_LOW);
  flag_wait_longest = 0;
  flag_polling = 1'b1;
  fork
    poll_flags();
    begin
      offer_at(cycle, 1);
      while (!dac_valid)
        @(negedge clk);
      wait_cycles(12);
      flag_clear_word = CMD_CLEAR_LATE;
      wait_cycles(60);
      set_dac(DAC_HIGH);
      wait_drained(2000);
      wait_cycles(20);
      flag_polling = 1'b0;
    end
  join
  if (flag_wait_longest < 60)
    fail($sformatf("the first sample waited %0d cycles for a stopped DAC", flag_wait_longest));

  // The DAC then takes the three samples in consecutive cycles, which sets
  // OUT_EMPTY.
  expect_flags(ST_STREAM_START | ST_OUT_EMPTY, "after OUT_LATE was cleared during an unbroken wait");

  // clears while continuous adaptation runs and a capture is armed
  set_all_flags();
  write_reg(REG_CTRL, CTRL_ADAPT_EN);
  for (int f = 0; f < FLAG_COUNT; f++) begin
    write_reg(REG_CMD, masks[f]);
    read_status(status);
    if ((status & (ST_ADAPT_ACTIVE | ST_CAPTURE_BUSY)) !== (ST_ADAPT_ACTIVE | ST_CAPTURE_BUSY))
      fail($sformatf("STATUS %h with ADAPT_EN set and no symbols, expected ADAPT_ACTIVE and CAPTURE_BUSY", status));
    if ((status & ST_FLAGS) !== (ST_FLAGS & ~(masks[0] | (f > 0 ? masks[1] : 32'h0) | (f > 1 ? masks[2] : 32'h0))))
      fail($sformatf("STATUS %h after a clear of %s while adaptation runs", status, flag_names[f]), "adaptation clear");
  end
  write_reg(REG_CTRL, 32'h0);
  $display("events: clears of each flag, with strobes, during events and during adaptation");
endtask

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------

// A stream into a DAC that is always ready, stopped for a few cycles just
// before the reset so that a sample waits at the port.
task automatic reset_in_stream(input int kind);
  int first;
  first = sym_next;
  set_dac(DAC_HIGH);
  start_line_stream(60, -1);
  flag_polling = 1'b1;
  fork
    poll_flags();
    begin
      wait_delivered(3 * first + 40 + 10 * kind, 5000);
      set_dac(DAC_LOW);
      wait_cycles(1 + kind);
      flag_polling = 1'b0;
      pulse_reset(kind);
    end
  join
endtask

task automatic events_resets();
  string  what;
  longint start;
  for (int kind = 0; kind < 3; kind++) begin
    what = $sformatf("STATUS after %s in traffic", reset_label[kind]);
    clear_flags("before a reset in traffic");
    reset_in_stream(kind);
    if (kind == RESET_HOST) begin
      // the stream goes on, and the flags of its start are kept
      first_access(REG_STATUS, 32'h0, 1'b0, what);
      expect_flags(ST_STREAM_START | ST_OUT_LATE | ST_OUT_EMPTY, "after a host reset in traffic");
      set_dac(DAC_HIGH);
      wait_drained(5000);
    end else begin
      first_access(REG_STATUS, 32'h0, 1'b1, what);
      prepare_case(32'h0, 1'b0);
      set_dac(DAC_PACED);
      wait_cycles(200);
      expect_flags(32'h0, {"quiet port after ", reset_label[kind]});
      lock_dac();
      pace_check = 1'b1;
      poll_stream(20, 0, -1, 32'h0, 0);
      pace_check = 1'b0;
      expect_flags(ST_STREAM_START, {"first stream after ", reset_label[kind]});
    end
  end

  // a stream that starts during a host reset sets its flag
  clear_flags("before a stream started during a host reset");
  set_dac(DAC_HIGH);
  start = cycle;
  fork
    host_reset(HOST_RESET_CYCLES);
    offer_at(cycle + 2, 4);
  join
  first_access(REG_STATUS, 32'h0, 1'b0, "STATUS after a host reset with a stream starting");
  if (flag_stream_cycle < start || flag_stream_cycle > start + 2 * HOST_RESET_CYCLES)
    fail($sformatf("the stream meant to start during the host reset started in cycle %0d", flag_stream_cycle));
  if ((flags_seen_since(status_logged - 1) & ST_STREAM_START) === 32'h0)
    fail($sformatf("the first STATUS read after a host reset misses the STREAM_START of cycle %0d", flag_stream_cycle));
  wait_drained(3000);
  expect_flags(ST_STREAM_START | ST_OUT_EMPTY, "after a stream that started during a host reset");
  $display("events: each reset in traffic, the first STATUS access after each, and a stream during a host reset");
endtask

// ----------------------------------------------------------------------------
// Standby
// ----------------------------------------------------------------------------

// Symbols stopped, adaptation halted and the host polling, then one symbol.
// The first-sample hold is watched by reads that start in a different cycle
// each time. Into a stopped DAC the first event after standby is OUT_LATE,
// and the DAC then takes the three samples in consecutive cycles.
task automatic events_standby();
  longint from;
  int     hold_reads;
  int     episode_reads;
  longint start;
  longint empty_events;
  hold_reads = 0;
  for (int episode = 0; episode < 10; episode++) begin
    clear_flags("before standby");
    set_dac((episode == 9) ? DAC_LOW : DAC_HIGH);
    flag_polling = 1'b1;
    from = status_logged;
    empty_events = event_total[2 * FLAG_EMPTY];
    fork
      poll_flags();
      begin
        wait_cycles(400 + episode);
        offer_at(cycle, (episode == 8) ? 3 : 1);
        start = cycle;
        while (flag_stream_cycle < start)
          @(negedge clk);
        if (episode == 9) begin
          wait_cycles(40);
          set_dac(DAC_HIGH);
        end
        wait_drained(2000);
        wait_cycles(20);
        flag_polling = 1'b0;
      end
    join

    // reads whose window lies inside the hold, after STREAM_START shows
    episode_reads = 0;
    for (int k = 0; k < status_log_value.size(); k++)
      if (status_log_first[k] >= flag_stream_cycle + 2 && status_log_last[k] < flag_first_valid + 3) begin
        episode_reads++;
        if ((status_log_value[k] & (ST_STREAM_START | ST_OUT_EMPTY)) !== ST_STREAM_START)
          fail($sformatf("STATUS read %h in the first-sample hold of a stream started in cycle %0d", status_log_value[k],
                         flag_stream_cycle), "hold");
      end
    hold_reads += episode_reads;
    if ((flags_seen_since(from) & ST_STREAM_START) === 32'h0)
      fail($sformatf("standby episode %0d: no read showed STREAM_START after the stream started", episode));
    if (episode == 9)
      expect_flags(ST_FLAGS, "after standby and a symbol into a stopped DAC");
    $display("events: standby %0d, stream from cycle %0d, first sample at %0d, %0d reads inside the hold, %0d cycles of OUT_EMPTY events, flags %h",
             episode, flag_stream_cycle, flag_first_valid, episode_reads, event_total[2 * FLAG_EMPTY] - empty_events,
             flags_seen_since(status_logged - 1));
  end
  if (hold_reads < 5)
    fail($sformatf("only %0d STATUS reads fell inside a first-sample hold", hold_reads));
endtask

task automatic test_events();
  watchdog_cycles = cycle + 260000;
  for (int row = 0; row < 2 * FLAG_COUNT; row++)
    event_total[row] = 0;
  flag_short_spans = 0;
  flag_long_spans  = 0;
  for (int f = 0; f < FLAG_COUNT; f++)
    status_decided[f] = 0;
  status_logged = 0;
  status_log_first.delete();
  status_log_last.delete();
  status_log_value.delete();
  sym_resume = 1'b0;
  pace_check = 1'b0;
  set_source(SYM_OFF, 0);
  set_feedback(FB_OFF, 0, 0);
  set_dac(DAC_HIGH);
  load_case("workload", 1'b0);
  if ((cfg_ctrl & CTRL_DPD_EN) != 0)
    abort_run("case workload must leave the predistorter in bypass for the flag runs");
  if (cycle < CORE_RESET_CYCLES) begin
    initial_reset();
  end else begin
    both_reset();
    first_access(REG_ID, 32'h0, 1'b0, "ID after both resets");
  end
  check_identity();
  prepare_case(32'h0, 1'b0);
  start_checks(1'b1);

  events_nominal();
  events_unflagged_miss();
  events_extra_ask();
  events_fast_stretch();
  events_late_dac();
  events_stall();
  events_empty();
  events_held_symbol();
  events_clears();
  events_resets();
  events_standby();
  events_drift();

  $display("events: %0d STATUS reads judged, decided for STREAM_START %0d, OUT_LATE %0d, OUT_EMPTY %0d",
           status_logged, status_decided[FLAG_START], status_decided[FLAG_LATE], status_decided[FLAG_EMPTY]);
  $display("events: event cycles STREAM_START %0d, OUT_LATE %0d (stall possible in %0d), OUT_EMPTY %0d, short spans %0d, long spans %0d",
           event_total[2 * FLAG_START], event_total[2 * FLAG_LATE], event_total[2 * FLAG_LATE + 1],
           event_total[2 * FLAG_EMPTY], flag_short_spans, flag_long_spans);
endtask

// ============================================================================
// Run 14: slow stretches of the DAC
// ============================================================================

localparam int  SLOW_AFTER_INSTANT   = 87;
localparam int  SLOW_READ_AFTER      = 1128;
localparam int  SLOW_QUIET           = 1000;
localparam int  SLOW_NOMINAL_READ    = 2500;
localparam int  SLOW_STRETCHES       = 5;
localparam int  SLOW_NOMINAL_STREAMS = 4;
localparam int  SLOW_PPM_LOW         = 100;
localparam int  SLOW_PPM_HIGH        = 380;

// example stream
localparam real SLOW_EXAMPLE_SYMBOL_PERIOD = 10.685746;
localparam real SLOW_EXAMPLE_SYMBOL_PHASE  = 0.291;
localparam real SLOW_EXAMPLE_PERIOD        = 3.561915;
localparam real SLOW_EXAMPLE_PHASE         = 4.8308;
localparam real SLOW_EXAMPLE_START         = 314.7175;
localparam real SLOW_EXAMPLE_ASK_PERIOD    = 3.563189;
localparam int  SLOW_EXAMPLE_ASKS          = 2798;
localparam int  SLOW_EXAMPLE_SLOT          = 0;
localparam int  SLOW_EXAMPLE_FIRST_AT      = 315;
localparam int  SLOW_EXAMPLE_LAST_ASK      = 10285;
localparam int  SLOW_EXAMPLE_RESUME_AT     = 10289;

int slow_stretches = 0;
int slow_moved     = 0;
int slow_long      = 0;
int slow_stalled   = 0;

function automatic longint slow_example_instant(int j);
  return longint'($ceil(SLOW_EXAMPLE_PHASE + j * SLOW_EXAMPLE_PERIOD));
endfunction

function automatic longint slow_example_ask(int m);
  return longint'($ceil(SLOW_EXAMPLE_START + m * SLOW_EXAMPLE_ASK_PERIOD));
endfunction

// A line-rate stream from both resets into a rate-locked DAC. The flags are
// read and cleared before the DAC runs slow from its instant 87: the given
// number of asks takes the place of one instant more, so that the last ask
// falls on the last instant that it replaces and the DAC then keeps its
// grid one instant behind. STATUS is polled, except in the example, and read
// SLOW_READ_AFTER cycles after the last ask, or at SLOW_NOMINAL_READ
// without a stretch. After a stretch the flags are cleared again and must
// stay clear for SLOW_QUIET cycles, because the window of spans starts
// again at the long span and the delay no longer moves. The buffer then
// holds one sample more, though, and at some phases it fills and the
// datapath stalls, which may set OUT_LATE again.
//
// Each handshake is counted in instants of the grid, those replaced by the
// stretch included. Every sample before the stretch must leave at the count
// of the first sample less its index, and the delay moved when every sample
// after it leaves one instant later.
task automatic slow_stream(input int slot, input real symbol_phase, input real dac_phase, input int asks,
                           input bit example);
  string       what;
  int          first;
  int          length;
  real         period;
  longint      origin;
  longint      first_ask;
  longint      last_ask;
  longint      read_cycle;
  longint      read_made;
  longint      quiet_made;
  longint      cleared_at;
  longint      from;
  longint      quiet_from;
  longint      relative;
  longint      ready_last;
  longint      starts;
  longint      long_spans;
  longint      waits;
  longint      stalls;
  longint      quiet_stalls;
  longint      long_at;
  int          sample;
  int          offset;
  int          nominal;
  int          prior;
  int          prior_off;
  int          later;
  int          later_late;
  int          later_off;
  int          gaps_off;
  int          instant;
  int          ask;
  int          example_off;
  string       gap_text;
  string       example_text;
  string       cause;
  bit          expected_ready;
  bit          moved;
  logic [31:0] expected;
  logic [31:0] status;
  logic [31:0] quiet_status;
  logic [31:0] quiet_allowed;

  if (example)
    what = "example slow stretch";
  else if (asks > 0)
    what = $sformatf("slow stretch of %0d asks (%0.1f ppm)", asks, 1.0e6 / asks);
  else
    what = "locked DAC";
  what = $sformatf("%s at DAC phase %0.4f, symbol phase %0.3f, slot phase %0d", what, dac_phase, symbol_phase, slot);

  both_reset();
  first_access(REG_ID, 32'h0, 1'b0, "ID after both resets");
  prepare_case(32'h0, 1'b0);

  // schedule of the stream and the DAC
  timed_origin = -1;
  set_dac(DAC_TIMED);
  period              = LINE_DAC_PERIOD;
  timed_symbol_period = 3.0 * period;
  timed_symbol_phase  = symbol_phase;
  timed_period        = period;
  timed_phase         = dac_phase;
  timed_drift_after   = (asks > 0) ? SLOW_AFTER_INSTANT : -1;
  timed_drift_asks    = asks;
  timed_drift_resume  = (asks > 0) ? SLOW_AFTER_INSTANT + asks + 2 : -1;
  timed_drift_start   = dac_phase + SLOW_AFTER_INSTANT * period;
  timed_drift_period  = (asks > 0) ? period * (asks + 1) / asks : period;
  if (example) begin
    timed_symbol_period = SLOW_EXAMPLE_SYMBOL_PERIOD;
    timed_period        = SLOW_EXAMPLE_PERIOD;
    timed_drift_start   = SLOW_EXAMPLE_START;
    timed_drift_period  = SLOW_EXAMPLE_ASK_PERIOD;
  end
  timed_instant = 0;
  timed_ask     = 1;
  first_ask     = (asks > 0) ? longint'($ceil(timed_drift_start + timed_drift_period)) : -1;
  last_ask      = (asks > 0) ? longint'($ceil(timed_drift_start + asks * timed_drift_period)) : -1;
  read_cycle    = (asks > 0) ? last_ask + SLOW_READ_AFTER : SLOW_NOMINAL_READ;
  length        = int'($ceil((read_cycle + ((asks > 0) ? SLOW_QUIET : 0) + DRIFT_TAIL) / timed_symbol_period));
  if (sym_next + length > MAX_SYMBOLS)
    abort_run($sformatf("%s: %0d symbols from symbol %0d, the bench holds %0d", what, length, sym_next, MAX_SYMBOLS));

  // first offer in the slot phase, counted from the release edge 7
  origin = cycle + 8;
  while ((origin - flag_inactive_last - 1) % 3 != slot)
    origin++;
  starts            = event_total[2 * FLAG_START];
  flag_wait_longest = 0;
  first             = sym_next;
  timed_first       = first;
  timed_origin      = origin;
  sym_mode          = SYM_TIMED;
  sym_stop          = first + length;

  cleared_at   = -1;
  read_made    = -1;
  quiet_made   = -1;
  from         = 0;
  quiet_from   = 0;
  quiet_status = 32'h0;
  quiet_stalls = 0;
  long_spans   = 0;
  waits        = 0;
  stalls       = 0;
  long_at      = -1;
  nominal      = 0;
  prior        = 0;
  prior_off    = 0;
  later        = 0;
  later_late   = 0;
  later_off    = 0;
  gaps_off     = 0;
  ready_last   = -1;
  instant      = 0;
  ask          = 1;
  example_off  = 0;
  gap_text     = "";
  example_text = "";
  status       = 32'h0;
  fork
    // host
    begin
      while (cycle < origin + DRIFT_READ_AT)
        @(negedge clk);
      expect_flags(ST_STREAM_START, {what, ", before the clear"});
      while (cycle < origin + DRIFT_CLEAR_AT)
        @(negedge clk);
      write_reg(REG_CMD, CMD_CLEAR_ALL);
      cleared_at = write_taken() - origin;
      if (asks > 0 && cycle >= origin + first_ask)
        fail($sformatf("%s: the clear was answered after the stretch started in cycle %0d", what, first_ask),
             "slow stretch setup");
      from                = status_logged;
      long_spans          = flag_long_spans;
      waits               = event_total[2 * FLAG_LATE] - flag_long_spans;
      stalls              = event_total[2 * FLAG_LATE + 1];
      flag_long_span_from = -1;
      if (example) begin
        while (cycle < origin + read_cycle)
          @(negedge clk);
      end else begin
        flag_polling = 1'b1;
        fork
          poll_flags();
          begin
            while (cycle < origin + read_cycle)
              @(negedge clk);
            flag_polling = 1'b0;
          end
        join
      end
      read_made = cycle - origin;
      read_status(status);
      long_spans = flag_long_spans - long_spans;
      waits      = event_total[2 * FLAG_LATE] - flag_long_spans - waits;
      stalls     = event_total[2 * FLAG_LATE + 1] - stalls;
      long_at    = (flag_long_span_from >= 0) ? flag_long_span_from - 3 - origin : -1;

      // second clear
      if (asks > 0) begin
        write_reg(REG_CMD, CMD_CLEAR_ALL);
        quiet_from   = status_logged;
        quiet_stalls = event_total[2 * FLAG_LATE + 1];
        flag_polling = 1'b1;
        fork
          poll_flags();
          begin
            while (cycle < origin + read_cycle + SLOW_QUIET)
              @(negedge clk);
            flag_polling = 1'b0;
          end
        join
        quiet_made = cycle - origin;
        read_status(quiet_status);
        quiet_stalls = event_total[2 * FLAG_LATE + 1] - quiet_stalls;
      end
    end

    // handshakes against the instants, and the gaps between asks
    begin
      while (delivered < 3 * (first + length)) begin
        relative = cycle - origin;
        if (dac_ready && relative >= 0) begin
          if (ready_last >= 0 && (cycle - ready_last < 3 || cycle - ready_last > 4)) begin
            if (gaps_off == 0)
              gap_text = $sformatf("asks in cycles %0d and %0d", ready_last - origin, relative);
            gaps_off++;
          end
          ready_last = cycle;
        end
        if (dac_valid && dac_ready) begin
          sample = delivered - 3 * first;
          offset = timed_instant - sample;
          if (sample == 0)
            nominal = offset;
          if (asks == 0 || relative < first_ask) begin
            prior++;
            if (offset != nominal)
              prior_off++;
          end else if (relative > last_ask) begin
            later++;
            if (offset == nominal + 1)
              later_late++;
            else if (offset != nominal)
              later_off++;
          end
        end

        // dac_ready of the example in each cycle from its first symbol
        if (example && relative >= 0) begin
          while (slow_example_instant(instant) < relative)
            instant++;
          while (ask <= SLOW_EXAMPLE_ASKS && slow_example_ask(ask) < relative)
            ask++;
          expected_ready = (slow_example_instant(instant) == relative &&
                            (instant <= SLOW_AFTER_INSTANT || instant >= SLOW_AFTER_INSTANT + SLOW_EXAMPLE_ASKS + 2)) ||
                           (ask <= SLOW_EXAMPLE_ASKS && slow_example_ask(ask) == relative);
          if (dac_ready !== expected_ready) begin
            if (example_off == 0)
              example_text = $sformatf("dac_ready is %b in cycle %0d", dac_ready, relative);
            example_off++;
          end
        end
        @(negedge clk);
      end
    end
  join
  moved = (later > 0 && later_late == later);

  // setup
  if (prior_off > 0)
    fail($sformatf("%s: %0d of %0d samples before the stretch left off the delay of the first sample", what, prior_off,
                   prior), "slow stretch setup");
  if (gaps_off > 0)
    fail($sformatf("%s: %0d asks not 3 or 4 cycles after the ask before, first %s", what, gaps_off, gap_text),
         "slow stretch setup");
  if (flag_wait_longest > 3)
    fail($sformatf("%s: a sample waited %0d cycles at the port", what, flag_wait_longest), "slow stretch setup");
  if (event_total[2 * FLAG_START] - starts != 1)
    fail($sformatf("%s: %0d stream starts, expected 1", what, event_total[2 * FLAG_START] - starts),
         "slow stretch setup");
  if (asks > 0 && (timed_ask != asks + 1 || !moved || later_off > 0 || quiet_made >= sample_cycle[3 * (first + length) - 1] - origin))
    fail($sformatf("%s: %0d of %0d asks made, %0d of %0d samples after the stretch one DAC period late and %0d off, STATUS read in cycle %0d",
                   what, timed_ask - 1, asks, later_late, later, later_off, read_made), "slow stretch setup");
  if (example) begin
    for (int k = 0; k < length; k++)
      if (symbol_cycle[first + k] - origin != longint'($ceil(k * SLOW_EXAMPLE_SYMBOL_PERIOD - SLOW_EXAMPLE_SYMBOL_PHASE)))
        example_off++;
    if (slow_example_instant(SLOW_AFTER_INSTANT) != SLOW_EXAMPLE_FIRST_AT || last_ask != SLOW_EXAMPLE_LAST_ASK ||
        slow_example_instant(SLOW_AFTER_INSTANT + SLOW_EXAMPLE_ASKS + 2) != SLOW_EXAMPLE_RESUME_AT)
      example_off++;
    if (example_off > 0)
      fail($sformatf("%s: %0d cycles off the example, first %s", what, example_off, example_text), "slow stretch setup");
  end

  // verdict
  expected = (asks > 0) ? ST_OUT_LATE : 32'h0;
  if ((status & ST_FLAGS) !== expected || (flags_seen_since(from) & ~expected) !== 32'h0)
    fail($sformatf("%s: STATUS reads %h in cycle %0d, reads after the clear showed the flags %h, expected %h",
                   what, status, read_made, flags_seen_since(from), expected), (asks > 0) ? "slow stretch" : "slow control");
  quiet_allowed = (quiet_stalls > 0) ? ST_OUT_LATE : 32'h0;
  if (asks > 0 && ((quiet_status & ST_FLAGS & ~quiet_allowed) !== 32'h0 ||
                   (flags_seen_since(quiet_from) & ~quiet_allowed) !== 32'h0))
    fail($sformatf("%s: STATUS reads %h in cycle %0d, reads after the second clear showed the flags %h, stall possible in %0d cycles",
                   what, quiet_status, quiet_made, flags_seen_since(quiet_from), quiet_stalls), "slow stretch quiet");
  if (asks == 0) begin
    $display("slowdac: %s, clear in cycle %0d, %0d samples at instant %0d less their index, longest wait %0d cycles, STATUS %h in cycle %0d, %0d reads",
             what, cleared_at, prior, nominal - 1, flag_wait_longest, status, read_made, reads_since(from));
  end else begin
    if (long_spans > 0)
      cause = "a long span";
    else if (stalls > 0)
      cause = "a stall";
    else if (waits > 0)
      cause = "a wait";
    else
      cause = "no event";
    slow_stretches++;
    slow_moved   += int'(moved);
    slow_long    += int'(long_spans > 0);
    slow_stalled += int'(stalls > 0);
    $display("slowdac: %s, clear in cycle %0d, asks in cycles %0d to %0d, %0d of %0d later samples one DAC period late, longest wait %0d cycles, STATUS %h in cycle %0d, %0d reads",
             what, cleared_at, first_ask, last_ask, later_late, later, flag_wait_longest, status, read_made,
             reads_since(from));
    $display("slowdac: %s, OUT_LATE from %s, %0d long spans, first in cycle %0d (%0d after the last ask), stall possible in %0d cycles, %0d waits, STATUS %h in cycle %0d after a second clear, stall possible in %0d cycles since",
             what, cause, long_spans, long_at, long_at - last_ask, stalls, waits, quiet_status, quiet_made, quiet_stalls);
  end
  sym_mode = SYM_OFF;
  set_dac(DAC_LOW);
  timed_origin = -1;
endtask

// The example, then stretches from 100 to 380 ppm slow in five bands and
// nominal streams, each at a DAC phase, symbol phase and slot phase drawn
// from the seed.
task automatic test_slowdac();
  int low;
  int high;
  int ppm;
  watchdog_cycles = cycle + 200000;
  sym_resume = 1'b0;
  pace_check = 1'b0;
  set_source(SYM_OFF, 0);
  set_feedback(FB_OFF, 0, 0);
  set_dac(DAC_HIGH);
  load_case("workload", 1'b0);
  if ((cfg_ctrl & CTRL_DPD_EN) != 0)
    abort_run("case workload must leave the predistorter in bypass for the flag runs");
  if (cycle < CORE_RESET_CYCLES) begin
    initial_reset();
  end else begin
    both_reset();
    first_access(REG_ID, 32'h0, 1'b0, "ID after both resets");
  end
  check_identity();
  prepare_case(32'h0, 1'b0);
  start_checks(1'b1);

  slow_stream(SLOW_EXAMPLE_SLOT, SLOW_EXAMPLE_SYMBOL_PHASE, SLOW_EXAMPLE_PHASE, SLOW_EXAMPLE_ASKS, 1'b1);
  for (int band = 0; band < SLOW_STRETCHES; band++) begin
    low  = SLOW_PPM_LOW + band * (SLOW_PPM_HIGH - SLOW_PPM_LOW) / SLOW_STRETCHES;
    high = SLOW_PPM_LOW + (band + 1) * (SLOW_PPM_HIGH - SLOW_PPM_LOW) / SLOW_STRETCHES;
    ppm  = $urandom_range(high, low);
    slow_stream($urandom_range(2), $urandom_range(999) / 1000.0, $urandom_range(3561) / 1000.0,
                int'(1.0e6 / ppm), 1'b0);
  end
  if (slow_moved != slow_stretches)
    fail($sformatf("%0d of %0d slow stretches moved the delay", slow_moved, slow_stretches), "slow stretch setup");
  $display("slowdac: %0d slow stretches, %0d moved the delay, %0d set a long span, %0d a possible stall",
           slow_stretches, slow_moved, slow_long, slow_stalled);

  for (int stream = 0; stream < SLOW_NOMINAL_STREAMS; stream++)
    slow_stream($urandom_range(2), $urandom_range(999) / 1000.0, $urandom_range(3561) / 1000.0, 0, 1'b0);
endtask

// ============================================================================
// Main
// ============================================================================

bit    started     = 1'b0;
bit    first_ended = 1'b0;
string next_name   = "";

// A second run may follow the first in the same simulation (+next=NAME),
// which keeps the bench within its count of runs.
initial begin : main
  read_period();
  if (!$value$plusargs("test=%s", test_name))
    test_name = "workload";
  if (!$value$plusargs("next=%s", next_name))
    next_name = "";
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  seed_state = seed;
  void'($urandom(seed_state));
  for (int p = 0; p < 3; p++)
    latency_phase[p] = -1;
  if (next_name == "")
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
  else
    $display("run %s then %s, seed %0d, clk period %0.3f ns", test_name, next_name, seed, period_ns);

  started = 1'b1;
end

// Each run is a process of its own, so that no generated coroutine
// grows too large for the C++ compiler.

`define RUN(name, body) \
  initial begin \
    wait (started); \
    if (test_name == name || (next_name == name && test_name != name)) begin \
      if (test_name != name) \
        wait (first_ended); \
      body; \
      wait_cycles(20); \
      if (test_name == name && next_name != "" && next_name != name) \
        first_ended = 1'b1; \
      else \
        run_ended = 1'b1; \
    end \
  end

`RUN("workload",   test_workload())
`RUN("linerate",   test_linerate())
`RUN("randready",  test_randready())
`RUN("lms",        test_lms())
`RUN("cases",      test_cases())
`RUN("fbrate",     test_fbrate())
`RUN("standby",    test_standby())
`RUN("resets",     test_resets())
`RUN("collisions", test_collisions())
`RUN("bist",       test_bist())
`RUN("gates",      test_gates())
`RUN("lms0",       test_lms0())
`RUN("events",     test_events())
`RUN("slowdac",    test_slowdac())

function automatic bit known_test(string name);
  return name == "workload" || name == "linerate" || name == "randready" || name == "lms" || name == "cases" ||
         name == "fbrate" || name == "standby" || name == "resets" || name == "collisions" || name == "bist" ||
         name == "gates" || name == "lms0" || name == "events" || name == "slowdac";
endfunction

initial begin
  wait (started);
  if (!known_test(test_name))
    abort_run({"unknown test ", test_name});
  if (next_name != "" && !known_test(next_name))
    abort_run({"unknown test ", next_name});
end

endmodule
