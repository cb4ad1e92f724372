// ============================================================================
// host_regs.sv
// Register bank and host access bridge on clk
// ============================================================================

module host_regs #(
  parameter int EQ_TAPS = 4
) (
  input  logic                  clk,
  input  logic                  clk_reg,
  input  logic                  rst_core,
  input  logic                  rst_host_core,
  output logic                  reg_clk_en,
  input  logic                  host_toggle,
  input  logic                  request,
  input  logic                  request_write,
  input  logic [13:0]           request_address,
  input  logic [31:0]           request_data,
  input  logic [3:0]            request_strobe,
  output logic                  response,
  output logic                  response_error,
  output logic [31:0]           response_data,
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

  localparam logic [31:0] IDENTITY   = {24'h4D5802, 8'(EQ_TAPS)};
  localparam logic [31:0] UNITY_TAP  = 32'h0000_4000;

  localparam logic [2:0] ID         = 3'd0;
  localparam logic [2:0] CTRL       = 3'd1;
  localparam logic [2:0] CMD        = 3'd2;
  localparam logic [2:0] STATUS     = 3'd3;
  localparam logic [2:0] MU         = 3'd4;
  localparam logic [2:0] NORM_GAIN  = 3'd5;
  localparam logic [2:0] LOOP_DELAY = 3'd6;
  localparam logic [2:0] SYM_COUNT  = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WRITE,
    GAIN,
    CAPTURE,
    COMMIT,
    REPLY
  } state_t;

  state_t state;

  // ==========================================================================
  // Access bridge
  // ==========================================================================

  logic        write;
  logic [13:0] address;
  logic [31:0] data;
  logic [3:0]  strobe;
  logic        armed;
  logic        discard;
  logic        arming;
  logic        copy_now;

  assign gain_we    = write;
  assign gain_addr  = address[9:0];
  assign gain_wdata = data;
  assign gain_wstrb = strobe;
  assign cap_addr   = address[10:0];

  // Address decode. The ranges and one-hot selects are registered with the
  // address, so the decode reaches no wide multiplexer or write enable in
  // the cycle that uses it.
  logic [7:0]         register_select;
  logic [EQ_TAPS-1:0] tap_select;
  logic               page;
  logic               shadow_range;
  logic               active_range;
  logic               gain_range;
  logic               capture_range;
  logic               tap_exists;
  logic               mapped;
  logic               read_only;
  logic               error;
  logic               bank_target;
  logic               command_write;

  always_ff @(posedge clk or posedge rst_core) begin
    if (rst_core) begin
      register_select <= 8'b0000_0001;
      tap_select      <= {{(EQ_TAPS - 1){1'b0}}, 1'b1};
      page            <= 1'b1;
      shadow_range    <= 1'b0;
      active_range    <= 1'b0;
      gain_range      <= 1'b0;
      capture_range   <= 1'b0;
    end else if (state == IDLE && request && armed && !rst_host_core) begin
      register_select <= 8'b0000_0001 << request_address[2:0];
      for (int t = 0; t < EQ_TAPS; t++) begin
        tap_select[t] <= request_address[3:0] == 4'(t);
      end
      page          <= request_address[13:3] == 11'd0;
      shadow_range  <= request_address[13:4] == 10'h004;
      active_range  <= request_address[13:4] == 10'h008;
      gain_range    <= request_address[13:10] == 4'b0001;
      capture_range <= request_address[13:11] == 3'b001;
    end
  end

  assign tap_exists = |tap_select;

  assign mapped    = page || ((shadow_range || active_range) && tap_exists) || gain_range || capture_range;
  assign read_only = (page && (register_select[ID] || register_select[STATUS] || register_select[SYM_COUNT]))
                  || active_range
                  || capture_range;
  assign error     = !mapped
                  || (write && read_only)
                  || (write && gain_range && adapt_active);

  assign bank_target   = (page && (register_select[CTRL] || register_select[MU]
                                || register_select[NORM_GAIN] || register_select[LOOP_DELAY]))
                      || shadow_range;
  assign command_write = write && page && register_select[CMD] && strobe[0];

  // read data
  logic [EQ_TAPS-1:0][31:0] shadow_taps;
  logic [EQ_TAPS-1:0][31:0] active_taps;
  logic [2:0]               control;
  logic [3:0]               mu_shift;
  logic [31:0]              symbol_count;
  logic [2:0]               flags;
  logic [31:0]              status;
  logic [31:0]              register_data;
  logic [31:0]              tap_data;

  assign status = {blocks, 8'd0, flags, dp_busy, capture_done, adapt_active, lms_busy, capture_busy};

  always_comb begin
    register_data = 32'd0;
    if (register_select[ID]) begin
      register_data = register_data | IDENTITY;
    end
    if (register_select[CTRL]) begin
      register_data = register_data | {29'd0, control};
    end
    if (register_select[STATUS]) begin
      register_data = register_data | status;
    end
    if (register_select[MU]) begin
      register_data = register_data | {28'd0, mu_shift};
    end
    if (register_select[NORM_GAIN]) begin
      register_data = register_data | norm_gain;
    end
    if (register_select[LOOP_DELAY]) begin
      register_data = register_data | {20'd0, loop_delay};
    end
    if (register_select[SYM_COUNT]) begin
      register_data = register_data | symbol_count;
    end
  end

  always_comb begin
    tap_data = 32'd0;
    for (int t = 0; t < EQ_TAPS; t++) begin
      if (tap_select[t]) begin
        tap_data = tap_data | (shadow_range ? shadow_taps[t] : active_taps[t]);
      end
    end
  end

  // host_toggle changes on every clk_axi edge, so two samples of it that
  // differ mean that the next clk edge is a clk_axi edge.
  logic toggle_seen;
  logic toggle_last;
  logic host_edge_next;

  assign host_edge_next = toggle_seen != toggle_last;

  always_ff @(posedge clk or posedge rst_core) begin
    if (rst_core) begin
      toggle_seen <= 1'b0;
      toggle_last <= 1'b0;
    end else begin
      toggle_seen <= host_toggle;
      toggle_last <= toggle_seen;
    end
  end

  // The request is taken only after it has been seen low, so a request left
  // over from before a core reset is never served. A host reset clears the
  // request on its own side, which rearms here.
  always_ff @(posedge clk or posedge rst_core) begin
    if (rst_core) begin
      state          <= IDLE;
      armed          <= 1'b0;
      discard        <= 1'b0;
      arming         <= 1'b0;
      copy_now       <= 1'b0;
      write          <= 1'b0;
      address        <= 14'd0;
      data           <= 32'd0;
      strobe         <= 4'd0;
      response       <= 1'b0;
      response_error <= 1'b0;
      response_data  <= 32'd0;
      gain_req       <= 1'b0;
      cap_req        <= 1'b0;
      cmd_capture    <= 1'b0;
      cmd_adapt      <= 1'b0;
      reg_clk_en     <= 1'b0;
    end else begin
      cmd_capture <= 1'b0;
      cmd_adapt   <= 1'b0;
      reg_clk_en  <= 1'b0;
      copy_now    <= 1'b0;

      if (rst_host_core || (state == IDLE && !request)) begin
        armed <= 1'b1;
      end else if (state == IDLE && request) begin
        armed <= 1'b0;
      end

      if (state != IDLE && rst_host_core) begin
        discard <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (request && armed && !rst_host_core) begin
            state   <= DECODE;
            discard <= 1'b0;
            arming  <= 1'b0;
            write   <= request_write;
            address <= request_address;
            data    <= request_data;
            strobe  <= request_strobe;
          end
        end

        DECODE: begin
          response_error <= error;
          response_data  <= 32'd0;
          if (error) begin
            state <= REPLY;
          end else if (gain_range) begin
            state    <= GAIN;
            gain_req <= !write;
          end else if (capture_range) begin
            state   <= CAPTURE;
            cap_req <= 1'b1;
          end else if (write && bank_target) begin
            state      <= WRITE;
            reg_clk_en <= 1'b1;
          end else if (command_write && data[0]) begin
            state <= COMMIT;
          end else begin
            state <= REPLY;
            if (!write) begin
              response_data <= page ? register_data : tap_data;
            end
          end

          // An adaptation block captures as well, so ADAPT wins over CAPTURE.
          if (command_write && !capture_busy && !adapt_active) begin
            cmd_adapt   <= data[2];
            cmd_capture <= data[1] && !data[2];
            arming      <= data[2] || data[1];
          end
        end

        WRITE: begin
          state <= REPLY;
        end

        // A table write and its response must both happen or both be lost to
        // a core reset. The write controls and the response are therefore
        // set at one clk edge, the one just before a clk_axi edge, and the
        // macro writes on the clk_axi edge that takes the response. A core
        // reset seen at the first edge stops both, and one that comes later
        // finds the response taken. gain_req is raised two cycles earlier,
        // in phase 1, so the clock gate of lms is open in phase 0.
        GAIN: begin
          if (write && !gain_req && slot_phase == 2'd1 && (!host_edge_next || rst_host_core)) begin
            gain_req <= 1'b1;
          end
          if (write && gain_req && slot_phase == 2'd0 && !gain_ack && !discard && !rst_host_core) begin
            response <= 1'b1;
          end
          if (gain_ack) begin
            state         <= REPLY;
            gain_req      <= 1'b0;
            response_data <= write ? 32'd0 : gain_rdata;
          end
        end

        CAPTURE: begin
          if (cap_ack) begin
            state         <= REPLY;
            cap_req       <= 1'b0;
            response_data <= cap_rdata;
          end
        end

        // The copy is made at the end of phase 2, so the response follows it.
        COMMIT: begin
          reg_clk_en <= slot_phase == 2'd1;
          copy_now   <= slot_phase == 2'd1;
          if (copy_now) begin
            state <= REPLY;
          end
        end

        default: begin
          if (discard || rst_host_core) begin
            state    <= IDLE;
            response <= 1'b0;
          end else if (!response) begin
            // an arming command answers once its capture is armed
            response <= !arming || capture_busy;
          end else if (!request) begin
            state    <= IDLE;
            response <= 1'b0;
          end
        end
      endcase

      // SYM_COUNT sits in the bank, so every symbol opens the gate once.
      if (sym_accept) begin
        reg_clk_en <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Symbol counter
  // ==========================================================================

  // The count runs on the register-bank clock, whose gate sym_accept opens,
  // so it acts on the accept one cycle late.
  logic symbol_seen;

  always_ff @(posedge clk or posedge rst_core) begin
    if (rst_core) begin
      symbol_seen <= 1'b0;
    end else begin
      symbol_seen <= sym_accept;
    end
  end

  always_ff @(posedge clk_reg or posedge rst_core) begin
    if (rst_core) begin
      symbol_count <= 32'd0;
    end else if (symbol_seen) begin
      symbol_count <= symbol_count + 32'd1;
    end
  end

  // ==========================================================================
  // Register bank
  // ==========================================================================

  // The write strobes are decoded in DECODE and registered, so each one
  // drives its own register's enables in the WRITE cycle that follows.
  logic [31:0]        mask;
  logic               control_write;
  logic               mu_write;
  logic               gain_write;
  logic               delay_write;
  logic [EQ_TAPS-1:0] shadow_write;
  logic               commit_copy;

  assign mask        = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  assign commit_copy = state == COMMIT && copy_now;

  always_ff @(posedge clk or posedge rst_core) begin
    if (rst_core) begin
      control_write <= 1'b0;
      mu_write      <= 1'b0;
      gain_write    <= 1'b0;
      delay_write   <= 1'b0;
      shadow_write  <= '0;
    end else begin
      control_write <= state == DECODE && write && page && register_select[CTRL];
      mu_write      <= state == DECODE && write && page && register_select[MU];
      gain_write    <= state == DECODE && write && page && register_select[NORM_GAIN];
      delay_write   <= state == DECODE && write && page && register_select[LOOP_DELAY];
      shadow_write  <= state == DECODE && write && shadow_range ? tap_select : '0;
    end
  end

  // The update engine keeps its own copy of MU_SHIFT and loads it at the
  // same edge.
  assign mu_load  = mu_write;
  assign mu_value = strobe[0] ? data[3:0] : mu_shift;

  always_ff @(posedge clk_reg or posedge rst_core) begin
    if (rst_core) begin
      control    <= 3'd0;
      mu_shift   <= 4'd8;
      norm_gain  <= UNITY_TAP;
      loop_delay <= 12'd0;
    end else begin
      if (control_write) begin
        control <= (control & ~mask[2:0]) | (data[2:0] & mask[2:0]);
      end
      if (mu_write) begin
        mu_shift <= mu_value;
      end
      if (gain_write) begin
        norm_gain <= (norm_gain & ~mask) | (data & mask);
      end
      if (delay_write) begin
        loop_delay <= (loop_delay & ~mask[11:0]) | (data[11:0] & mask[11:0]);
      end
    end
  end

  for (genvar t = 0; t < EQ_TAPS; t++) begin : tap_bank
    localparam logic [31:0] RESET_TAP = t == 0 ? UNITY_TAP : 32'd0;

    always_ff @(posedge clk_reg or posedge rst_core) begin
      if (rst_core) begin
        shadow_taps[t] <= RESET_TAP;
        active_taps[t] <= RESET_TAP;
      end else begin
        if (shadow_write[t]) begin
          shadow_taps[t] <= (shadow_taps[t] & ~mask) | (data & mask);
        end
        if (commit_copy) begin
          active_taps[t] <= shadow_taps[t];
        end
      end
    end
  end

  assign taps     = active_taps;
  assign dpd_en   = control[0];
  assign adapt_en = control[1];
  assign trig_seg = control[2];

  // ==========================================================================
  // Delay event flags
  // ==========================================================================

  // CMD bits 7 to 5 clear the flags in every state, also while a capture or
  // adaptation holds off the other command bits. An event in the cycle of its
  // clear leaves the flag set, to avoid losing it.
  logic [2:0] events;
  logic [2:0] flag_clear;

  assign events = {out_empty, late_wait || stall, stream_start};

  always_ff @(posedge clk or posedge rst_core) begin
    if (rst_core) begin
      flag_clear <= 3'd0;
      flags      <= 3'd0;
    end else begin
      flag_clear <= state == DECODE && command_write ? data[7:5] : 3'd0;
      flags      <= events | (flags & ~flag_clear);
    end
  end

endmodule
