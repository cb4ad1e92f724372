// ============================================================================
// mersing_exc.sv
// Mersing-EXC ATSC 8-VSB exciter top level
// ============================================================================

module mersing_exc #(
  parameter int EQ_TAPS = 4
) (
  input  logic        clk,
  input  logic        clk_axi,
  input  logic        rst_n,
  input  logic        rst_axi_n,
  input  logic        sym_valid,
  input  logic [3:0]  sym_data,
  output logic        sym_ready,
  output logic        dac_valid,
  output logic [15:0] dac_i,
  output logic [15:0] dac_q,
  input  logic        dac_ready,
  input  logic        fb_valid,
  input  logic [13:0] fb_i,
  input  logic [13:0] fb_q,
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
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_en,
  input  logic [3:0]  bist_select,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  output logic [31:0] bist_dout
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_vsb;
  logic clk_eq;
  logic clk_dpd;
  logic clk_dac;
  logic clk_lms;
  logic clk_cap;
  logic clk_reg;
  logic clk_bist;
  logic rst_core;
  logic core_clear;
  logic rst_host;
  logic rst_host_core;
  logic rst_core_host;
  logic vsb_clk_en;
  logic eq_clk_en;
  logic dpd_clk_en;
  logic dac_clk_en;
  logic lms_clk_en;
  logic cap_clk_en;
  logic reg_clk_en;
  logic bist_clk_en;

  clk_rst u_clk_rst (
    .clk           (clk),
    .clk_axi       (clk_axi),
    .rst_n         (rst_n),
    .rst_axi_n     (rst_axi_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .vsb_clk_en    (vsb_clk_en),
    .eq_clk_en     (eq_clk_en),
    .dpd_clk_en    (dpd_clk_en),
    .dac_clk_en    (dac_clk_en),
    .lms_clk_en    (lms_clk_en),
    .cap_clk_en    (cap_clk_en),
    .reg_clk_en    (reg_clk_en),
    .bist_clk_en   (bist_clk_en),
    .clk_vsb       (clk_vsb),
    .clk_eq        (clk_eq),
    .clk_dpd       (clk_dpd),
    .clk_dac       (clk_dac),
    .clk_lms       (clk_lms),
    .clk_cap       (clk_cap),
    .clk_reg       (clk_reg),
    .clk_bist      (clk_bist),
    .rst_core      (rst_core),
    .core_clear    (core_clear),
    .rst_host      (rst_host),
    .rst_host_core (rst_host_core),
    .rst_core_host (rst_core_host)
  );

  // ==========================================================================
  // Slot sequencer
  // ==========================================================================

  logic [1:0] slot_phase;
  logic       advance;
  logic       sym_avail;
  logic       sym_handshake;
  logic       sym_accept;
  logic       sym_take;
  logic       sym_release;
  logic       sample_valid;
  logic [1:0] sample_index;
  logic [2:0] buffer_count;
  logic [1:0] first_hold;
  logic       dp_busy;
  logic       ask_ahead;
  logic       read_seen;
  logic       stream_start;
  logic       stall;
  logic       out_empty;

  slot_seq u_slot_seq (
    .clk           (clk),
    .rst_core      (rst_core),
    .core_clear    (core_clear),
    .slot_phase    (slot_phase),
    .advance       (advance),
    .sym_avail     (sym_avail),
    .sym_handshake (sym_handshake),
    .sym_accept    (sym_accept),
    .sym_valid     (sym_valid),
    .sym_take      (sym_take),
    .sym_release   (sym_release),
    .sample_valid  (sample_valid),
    .sample_index  (sample_index),
    .buffer_count  (buffer_count),
    .first_hold    (first_hold),
    .vsb_clk_en    (vsb_clk_en),
    .eq_clk_en     (eq_clk_en),
    .dpd_clk_en    (dpd_clk_en),
    .dac_clk_en    (dac_clk_en),
    .dp_busy       (dp_busy),
    .ask_ahead     (ask_ahead),
    .read_seen     (read_seen),
    .stream_start  (stream_start),
    .stall         (stall),
    .out_empty     (out_empty)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic [2:0]                sym_code;
  logic signed [6:0]         map_s;
  logic                      map_seg;
  logic                      y_valid;
  logic                      y_seg;
  logic signed [15:0]        y_i;
  logic signed [15:0]        y_q;
  logic [32*EQ_TAPS-1:0]     taps;
  logic                      z_valid;
  logic                      z_seg;
  logic signed [15:0]        z_i;
  logic signed [15:0]        z_q;
  logic                      dpd_en;
  logic                      gain_a_men;
  logic [4*8-1:0]            gain_a_addr;
  logic [4*32-1:0]           gain_a_dout;
  logic                      ref_valid;
  logic [31:0]               ref_data;
  logic                      ref_seg;
  logic                      ref_mark;
  logic                      v_valid;
  logic                      v_mark;
  logic signed [15:0]        v_i;
  logic signed [15:0]        v_q;
  logic                      dac_mark_hs;
  logic                      late_wait;

  sym_in u_sym_in (
    .clk           (clk),
    .clk_vsb       (clk_vsb),
    .rst_core      (rst_core),
    .slot_phase    (slot_phase),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .sym_ready     (sym_ready),
    .sym_accept    (sym_accept),
    .sym_handshake (sym_handshake),
    .sym_avail     (sym_avail),
    .sym_take      (sym_take),
    .sym_release   (sym_release),
    .sym_code      (sym_code),
    .map_s         (map_s),
    .map_seg       (map_seg)
  );

  vsb_filter u_vsb_filter (
    .clk_vsb      (clk_vsb),
    .rst_core     (rst_core),
    .sym_take     (sym_take),
    .sample_valid (sample_valid),
    .sample_index (sample_index),
    .sym_code     (sym_code),
    .map_s        (map_s),
    .map_seg      (map_seg),
    .y_valid      (y_valid),
    .y_seg        (y_seg),
    .y_i          (y_i),
    .y_q          (y_q)
  );

  pre_eq #(
    .EQ_TAPS (EQ_TAPS)
  ) u_pre_eq (
    .clk_eq     (clk_eq),
    .rst_core   (rst_core),
    .y_valid    (y_valid),
    .y_seg      (y_seg),
    .y_i        (y_i),
    .y_q        (y_q),
    .taps       (taps),
    .z_valid    (z_valid),
    .z_seg      (z_seg),
    .z_i        (z_i),
    .z_q        (z_q)
  );

  dpd u_dpd (
    .clk         (clk),
    .clk_dpd     (clk_dpd),
    .rst_core    (rst_core),
    .core_clear  (core_clear),
    .dpd_clk_en  (dpd_clk_en),
    .dpd_en      (dpd_en),
    .x_valid     (z_valid),
    .x_seg       (z_seg),
    .x_i         (z_i),
    .x_q         (z_q),
    .gain_a_men  (gain_a_men),
    .gain_a_addr (gain_a_addr),
    .gain_a_dout (gain_a_dout),
    .ref_valid   (ref_valid),
    .ref_data    (ref_data),
    .ref_seg     (ref_seg),
    .ref_mark    (ref_mark),
    .v_valid     (v_valid),
    .v_mark      (v_mark),
    .v_i         (v_i),
    .v_q         (v_q)
  );

  dac_out u_dac_out (
    .clk          (clk),
    .clk_dac      (clk_dac),
    .rst_core     (rst_core),
    .core_clear   (core_clear),
    .dac_clk_en   (dac_clk_en),
    .slot_phase   (slot_phase),
    .advance      (advance),
    .v_valid      (v_valid),
    .v_mark       (v_mark),
    .v_i          (v_i),
    .v_q          (v_q),
    .first_hold   (first_hold),
    .dac_valid    (dac_valid),
    .dac_i        (dac_i),
    .dac_q        (dac_q),
    .dac_ready    (dac_ready),
    .read_seen    (read_seen),
    .dac_mark_hs  (dac_mark_hs),
    .buffer_count (buffer_count),
    .late_wait    (late_wait),
    .ask_ahead    (ask_ahead)
  );

  // ==========================================================================
  // Host interface
  // ==========================================================================

  logic        adapt_en;
  logic        trig_seg;
  logic        mu_load;
  logic [3:0]  mu_value;
  logic [31:0] norm_gain;
  logic [11:0] loop_delay;
  logic        cmd_capture;
  logic        cmd_adapt;
  logic        capture_busy;
  logic        capture_done;
  logic        lms_busy;
  logic        adapt_active;
  logic [15:0] blocks;
  logic        gain_req;
  logic        gain_we;
  logic [9:0]  gain_addr;
  logic [31:0] gain_wdata;
  logic [3:0]  gain_wstrb;
  logic        gain_ack;
  logic [31:0] gain_rdata;
  logic        cap_req;
  logic [10:0] cap_addr;
  logic        cap_ack;
  logic [31:0] cap_rdata;

  host_if #(
    .EQ_TAPS (EQ_TAPS)
  ) u_host_if (
    .clk           (clk),
    .clk_reg       (clk_reg),
    .clk_axi       (clk_axi),
    .rst_core      (rst_core),
    .rst_host      (rst_host),
    .rst_host_core (rst_host_core),
    .rst_core_host (rst_core_host),
    .reg_clk_en    (reg_clk_en),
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
    .slot_phase    (slot_phase),
    .sym_accept    (sym_accept),
    .dp_busy       (dp_busy),
    .dpd_en        (dpd_en),
    .adapt_en      (adapt_en),
    .trig_seg      (trig_seg),
    .mu_load       (mu_load),
    .mu_value      (mu_value),
    .norm_gain     (norm_gain),
    .loop_delay    (loop_delay),
    .cmd_capture   (cmd_capture),
    .cmd_adapt     (cmd_adapt),
    .taps          (taps),
    .capture_busy  (capture_busy),
    .capture_done  (capture_done),
    .lms_busy      (lms_busy),
    .adapt_active  (adapt_active),
    .blocks        (blocks),
    .stream_start  (stream_start),
    .late_wait     (late_wait),
    .stall         (stall),
    .out_empty     (out_empty),
    .gain_req      (gain_req),
    .gain_we       (gain_we),
    .gain_addr     (gain_addr),
    .gain_wdata    (gain_wdata),
    .gain_wstrb    (gain_wstrb),
    .gain_ack      (gain_ack),
    .gain_rdata    (gain_rdata),
    .cap_req       (cap_req),
    .cap_addr      (cap_addr),
    .cap_ack       (cap_ack),
    .cap_rdata     (cap_rdata)
  );

  // ==========================================================================
  // Update engine and capture
  // ==========================================================================

  logic            cap_arm;
  logic            cap_complete;
  logic            walk_rd;
  logic [9:0]      walk_n;
  logic [31:0]     walk_ref;
  logic [31:0]     walk_fb;
  logic [3:0]      gb_men;
  logic            gb_wen;
  logic            gb_ren;
  logic [4*8-1:0]  gb_addr;
  logic [4*32-1:0] gb_din;
  logic [31:0]     gb_bm;
  logic [4*32-1:0] gb_dout;
  logic [3:0]      cr_men;
  logic [3:0]      cr_wen;
  logic [3:0]      cr_ren;
  logic [4*9-1:0]  cr_addr;
  logic [4*32-1:0] cr_din;
  logic [4*32-1:0] cr_dout;

  lms u_lms (
    .clk          (clk),
    .clk_lms      (clk_lms),
    .rst_core     (rst_core),
    .core_clear   (core_clear),
    .lms_clk_en   (lms_clk_en),
    .slot_phase   (slot_phase),
    .adapt_en     (adapt_en),
    .cmd_adapt    (cmd_adapt),
    .mu_load      (mu_load),
    .mu_value     (mu_value),
    .norm_gain    (norm_gain),
    .cap_arm      (cap_arm),
    .cap_complete (cap_complete),
    .walk_rd      (walk_rd),
    .walk_n       (walk_n),
    .walk_ref     (walk_ref),
    .walk_fb      (walk_fb),
    .gain_req     (gain_req),
    .gain_we      (gain_we),
    .gain_addr    (gain_addr),
    .gain_wdata   (gain_wdata),
    .gain_wstrb   (gain_wstrb),
    .gain_ack     (gain_ack),
    .gain_rdata   (gain_rdata),
    .lms_busy     (lms_busy),
    .adapt_active (adapt_active),
    .blocks       (blocks),
    .gb_men       (gb_men),
    .gb_wen       (gb_wen),
    .gb_ren       (gb_ren),
    .gb_addr      (gb_addr),
    .gb_din       (gb_din),
    .gb_bm        (gb_bm),
    .gb_dout      (gb_dout)
  );

  capture u_capture (
    .clk          (clk),
    .clk_cap      (clk_cap),
    .rst_core     (rst_core),
    .core_clear   (core_clear),
    .cap_clk_en   (cap_clk_en),
    .slot_phase   (slot_phase),
    .trig_seg     (trig_seg),
    .cmd_capture  (cmd_capture),
    .cap_arm      (cap_arm),
    .loop_delay   (loop_delay),
    .ref_valid    (ref_valid),
    .ref_seg      (ref_seg),
    .ref_data     (ref_data),
    .ref_mark     (ref_mark),
    .dac_mark_hs  (dac_mark_hs),
    .fb_valid     (fb_valid),
    .fb_i         (fb_i),
    .fb_q         (fb_q),
    .cap_complete (cap_complete),
    .capture_busy (capture_busy),
    .capture_done (capture_done),
    .walk_rd      (walk_rd),
    .walk_n       (walk_n),
    .walk_ref     (walk_ref),
    .walk_fb      (walk_fb),
    .cap_req      (cap_req),
    .cap_addr     (cap_addr),
    .cap_ack      (cap_ack),
    .cap_rdata    (cap_rdata),
    .cr_men       (cr_men),
    .cr_wen       (cr_wen),
    .cr_ren       (cr_ren),
    .cr_addr      (cr_addr),
    .cr_din       (cr_din),
    .cr_dout      (cr_dout)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic            bist_block;
  logic            mem_bist_en;
  logic [3:0]      bist_gain_men_a;
  logic [3:0]      bist_gain_men_b;
  logic [3:0]      bist_cap_men;
  logic            mem_wen;
  logic            mem_ren;
  logic [8:0]      mem_addr;
  logic [31:0]     mem_din;
  logic [31:0]     mem_bm;

  bist_if u_bist_if (
    .clk         (clk),
    .clk_bist    (clk_bist),
    .bist_en     (bist_en),
    .bist_select (bist_select),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm),
    .bist_dout   (bist_dout),
    .bist_clk_en (bist_clk_en),
    .bist_block  (bist_block),
    .mem_bist_en (mem_bist_en),
    .gain_men_a  (bist_gain_men_a),
    .gain_men_b  (bist_gain_men_b),
    .cap_men     (bist_cap_men),
    .mem_wen     (mem_wen),
    .mem_ren     (mem_ren),
    .mem_addr    (mem_addr),
    .mem_din     (mem_din),
    .mem_bm      (mem_bm),
    .gain_dout_a (gain_a_dout),
    .gain_dout_b (gb_dout),
    .cap_dout    (cr_dout)
  );

  // ==========================================================================
  // Gain tables
  // ==========================================================================

  gain_ram gain_ram0 (
    .clk_a      (clk_dpd),
    .a_men      (gain_a_men),
    .a_addr     (gain_a_addr[0*8 +: 8]),
    .a_dout     (gain_a_dout[0*32 +: 32]),
    .clk_b      (clk_lms),
    .b_men      (gb_men[0]),
    .b_wen      (gb_wen),
    .b_ren      (gb_ren),
    .b_addr     (gb_addr[0*8 +: 8]),
    .b_din      (gb_din[0*32 +: 32]),
    .b_bm       (gb_bm),
    .b_dout     (gb_dout[0*32 +: 32]),
    .bist_block (bist_block),
    .bist_clk   (clk_bist),
    .bist_en    (mem_bist_en),
    .bist_men_a (bist_gain_men_a[0]),
    .bist_men_b (bist_gain_men_b[0]),
    .bist_wen   (mem_wen),
    .bist_ren   (mem_ren),
    .bist_addr  (mem_addr[7:0]),
    .bist_din   (mem_din),
    .bist_bm    (mem_bm)
  );

  gain_ram gain_ram1 (
    .clk_a      (clk_dpd),
    .a_men      (gain_a_men),
    .a_addr     (gain_a_addr[1*8 +: 8]),
    .a_dout     (gain_a_dout[1*32 +: 32]),
    .clk_b      (clk_lms),
    .b_men      (gb_men[1]),
    .b_wen      (gb_wen),
    .b_ren      (gb_ren),
    .b_addr     (gb_addr[1*8 +: 8]),
    .b_din      (gb_din[1*32 +: 32]),
    .b_bm       (gb_bm),
    .b_dout     (gb_dout[1*32 +: 32]),
    .bist_block (bist_block),
    .bist_clk   (clk_bist),
    .bist_en    (mem_bist_en),
    .bist_men_a (bist_gain_men_a[1]),
    .bist_men_b (bist_gain_men_b[1]),
    .bist_wen   (mem_wen),
    .bist_ren   (mem_ren),
    .bist_addr  (mem_addr[7:0]),
    .bist_din   (mem_din),
    .bist_bm    (mem_bm)
  );

  gain_ram gain_ram2 (
    .clk_a      (clk_dpd),
    .a_men      (gain_a_men),
    .a_addr     (gain_a_addr[2*8 +: 8]),
    .a_dout     (gain_a_dout[2*32 +: 32]),
    .clk_b      (clk_lms),
    .b_men      (gb_men[2]),
    .b_wen      (gb_wen),
    .b_ren      (gb_ren),
    .b_addr     (gb_addr[2*8 +: 8]),
    .b_din      (gb_din[2*32 +: 32]),
    .b_bm       (gb_bm),
    .b_dout     (gb_dout[2*32 +: 32]),
    .bist_block (bist_block),
    .bist_clk   (clk_bist),
    .bist_en    (mem_bist_en),
    .bist_men_a (bist_gain_men_a[2]),
    .bist_men_b (bist_gain_men_b[2]),
    .bist_wen   (mem_wen),
    .bist_ren   (mem_ren),
    .bist_addr  (mem_addr[7:0]),
    .bist_din   (mem_din),
    .bist_bm    (mem_bm)
  );

  gain_ram gain_ram3 (
    .clk_a      (clk_dpd),
    .a_men      (gain_a_men),
    .a_addr     (gain_a_addr[3*8 +: 8]),
    .a_dout     (gain_a_dout[3*32 +: 32]),
    .clk_b      (clk_lms),
    .b_men      (gb_men[3]),
    .b_wen      (gb_wen),
    .b_ren      (gb_ren),
    .b_addr     (gb_addr[3*8 +: 8]),
    .b_din      (gb_din[3*32 +: 32]),
    .b_bm       (gb_bm),
    .b_dout     (gb_dout[3*32 +: 32]),
    .bist_block (bist_block),
    .bist_clk   (clk_bist),
    .bist_en    (mem_bist_en),
    .bist_men_a (bist_gain_men_a[3]),
    .bist_men_b (bist_gain_men_b[3]),
    .bist_wen   (mem_wen),
    .bist_ren   (mem_ren),
    .bist_addr  (mem_addr[7:0]),
    .bist_din   (mem_din),
    .bist_bm    (mem_bm)
  );

  // ==========================================================================
  // Capture memories
  // ==========================================================================

  capture_ram ref_ram0 (
    .clk        (clk_cap),
    .men        (cr_men[0]),
    .wen        (cr_wen[0]),
    .ren        (cr_ren[0]),
    .addr       (cr_addr[0*9 +: 9]),
    .din        (cr_din[0*32 +: 32]),
    .dout       (cr_dout[0*32 +: 32]),
    .bist_block (bist_block),
    .bist_clk   (clk_bist),
    .bist_en    (mem_bist_en),
    .bist_men   (bist_cap_men[0]),
    .bist_wen   (mem_wen),
    .bist_ren   (mem_ren),
    .bist_addr  (mem_addr),
    .bist_din   (mem_din),
    .bist_bm    (mem_bm)
  );

  capture_ram ref_ram1 (
    .clk        (clk_cap),
    .men        (cr_men[1]),
    .wen        (cr_wen[1]),
    .ren        (cr_ren[1]),
    .addr       (cr_addr[1*9 +: 9]),
    .din        (cr_din[1*32 +: 32]),
    .dout       (cr_dout[1*32 +: 32]),
    .bist_block (bist_block),
    .bist_clk   (clk_bist),
    .bist_en    (mem_bist_en),
    .bist_men   (bist_cap_men[1]),
    .bist_wen   (mem_wen),
    .bist_ren   (mem_ren),
    .bist_addr  (mem_addr),
    .bist_din   (mem_din),
    .bist_bm    (mem_bm)
  );

  capture_ram fb_ram0 (
    .clk        (clk_cap),
    .men        (cr_men[2]),
    .wen        (cr_wen[2]),
    .ren        (cr_ren[2]),
    .addr       (cr_addr[2*9 +: 9]),
    .din        (cr_din[2*32 +: 32]),
    .dout       (cr_dout[2*32 +: 32]),
    .bist_block (bist_block),
    .bist_clk   (clk_bist),
    .bist_en    (mem_bist_en),
    .bist_men   (bist_cap_men[2]),
    .bist_wen   (mem_wen),
    .bist_ren   (mem_ren),
    .bist_addr  (mem_addr),
    .bist_din   (mem_din),
    .bist_bm    (mem_bm)
  );

  capture_ram fb_ram1 (
    .clk        (clk_cap),
    .men        (cr_men[3]),
    .wen        (cr_wen[3]),
    .ren        (cr_ren[3]),
    .addr       (cr_addr[3*9 +: 9]),
    .din        (cr_din[3*32 +: 32]),
    .dout       (cr_dout[3*32 +: 32]),
    .bist_block (bist_block),
    .bist_clk   (clk_bist),
    .bist_en    (mem_bist_en),
    .bist_men   (bist_cap_men[3]),
    .bist_wen   (mem_wen),
    .bist_ren   (mem_ren),
    .bist_addr  (mem_addr),
    .bist_din   (mem_din),
    .bist_bm    (mem_bm)
  );

endmodule
