// ============================================================================
// vsb_filter.sv
// Polyphase complex VSB filter, interpolation by three
// ============================================================================

module vsb_filter (
  input  logic               clk_vsb,
  input  logic               rst_core,
  input  logic               sym_take,
  input  logic               sample_valid,
  input  logic [1:0]         sample_index,
  input  logic [2:0]         sym_code,
  input  logic signed [6:0]  map_s,
  input  logic               map_seg,
  output logic               y_valid,
  output logic               y_seg,
  output logic signed [15:0] y_i,
  output logic signed [15:0] y_q
);

  localparam logic [1:0] PHASE0 = 2'd0;
  localparam logic [1:0] PHASE1 = 2'd1;
  localparam logic [1:0] PHASE2 = 2'd2;

  // ==========================================================================
  // Local slot phase
  // ==========================================================================

  // The unit's gate opens and closes only at slot boundaries, so a phase
  // counter on the gated clock stays in step with the slot sequencer's. The
  // local copy keeps the die-wide phase net out of the datapath.
  logic [1:0] phase;

  always_ff @(posedge clk_vsb or posedge rst_core) begin
    if (rst_core) begin
      phase <= PHASE0;
    end else if (phase == PHASE2) begin
      phase <= PHASE0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  localparam int TAPS  = 16;
  localparam int SLOTS = 6;

  // hq[k] in bits [13k+12:13k], 2048 = 1.0
  localparam logic [48*13-1:0] COEF_I = {
      -13'sd14,   -13'sd43,     13'sd0,    13'sd79,   13'sd111,    13'sd55,   -13'sd40,   -13'sd75,  // k = 47 to 40
        13'sd0,   13'sd120,   13'sd159,    13'sd59,   -13'sd95,  -13'sd140,     13'sd0,   13'sd213,  // k = 39 to 32
      13'sd274,    13'sd62,  -13'sd278,  -13'sd391,     13'sd0,   13'sd835,  13'sd1688,  13'sd2048,  // k = 31 to 24
     13'sd1688,   13'sd835,     13'sd0,  -13'sd391,  -13'sd278,    13'sd62,   13'sd274,   13'sd213,  // k = 23 to 16
        13'sd0,  -13'sd140,   -13'sd95,    13'sd59,   13'sd159,   13'sd120,     13'sd0,   -13'sd75,  // k = 15 to 8
      -13'sd40,    13'sd55,   13'sd111,    13'sd79,     13'sd0,   -13'sd43,   -13'sd14,    13'sd50   // k = 7 to 0
  };

  localparam logic [48*13-1:0] COEF_Q = {
        13'sd8,    13'sd75,   13'sd140,   13'sd136,    13'sd64,     13'sd0,    13'sd23,   13'sd129,  // k = 47 to 40
      13'sd223,   13'sd207,    13'sd92,     13'sd0,    13'sd55,   13'sd243,   13'sd403,   13'sd370,  // k = 39 to 32
      13'sd158,     13'sd0,   13'sd160,   13'sd678,  13'sd1258,  13'sd1446,   13'sd975,     13'sd0,  // k = 31 to 24
     -13'sd975, -13'sd1446, -13'sd1258,  -13'sd678,  -13'sd160,     13'sd0,  -13'sd158,  -13'sd370,  // k = 23 to 16
     -13'sd403,  -13'sd243,   -13'sd55,     13'sd0,   -13'sd92,  -13'sd207,  -13'sd223,  -13'sd129,  // k = 15 to 8
      -13'sd23,     13'sd0,   -13'sd64,  -13'sd136,  -13'sd140,   -13'sd75,    -13'sd8,     13'sd0   // k = 7 to 0
  };

  // Sum of the -23 hq rows over the first n taps, in entry 17 p + n
  function automatic logic [51*19-1:0] offsets(input logic [48*13-1:0] coef);
    logic [51*19-1:0]   table_out;
    logic signed [18:0] total;
    table_out = '0;
    for (int p = 0; p < 3; p++) begin
      total = '0;
      for (int n = 0; n <= 16; n++) begin
        table_out[19 * (17 * p + n) +: 19] = total;
        if (n < 16) begin
          total = total - 19'sd23 * 19'(signed'(coef[13 * (3 * n + p) +: 13]));
        end
      end
    end
    return table_out;
  endfunction

  localparam logic [51*19-1:0] OFFSET_I = offsets(COEF_I);
  localparam logic [51*19-1:0] OFFSET_Q = offsets(COEF_Q);

  // Table read as a multiplexer of constants, not as a shifter
  function automatic logic signed [18:0] offset_at(input logic [51*19-1:0] table_in,
                                                   input int entry);
    logic signed [18:0] value;
    value = '0;
    for (int n = 0; n < 51; n++) begin
      if (entry == n) begin
        value = table_in[19 * n +: 19];
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // Symbol delay line
  // ==========================================================================

  logic signed [6:0] line [1:TAPS-1];

  always_ff @(posedge clk_vsb or posedge rst_core) begin
    if (rst_core) begin
      for (int i = 1; i < TAPS; i++) begin
        line[i] <= '0;
      end
    end else if (sym_take && phase == PHASE0) begin
      line[1] <= map_s;
      for (int i = 2; i < TAPS; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  function automatic logic signed [6:0] symbol_at(input int tap);
    if (tap == 0) begin
      return map_s;
    end
    return line[tap];
  endfunction

  // ==========================================================================
  // Sample tags
  // ==========================================================================

  logic       cur_valid;
  logic [1:0] cur_index;
  logic       cur_seg;
  logic       done_valid;
  logic       done_seg;
  logic [4:0] live_count;

  always_ff @(posedge clk_vsb or posedge rst_core) begin
    if (rst_core) begin
      cur_valid  <= 1'b0;
      cur_index  <= 2'd0;
      cur_seg    <= 1'b0;
      done_valid <= 1'b0;
      done_seg   <= 1'b0;
      live_count <= 5'd0;
    end else begin
      if (phase == PHASE0) begin
        cur_valid  <= sample_valid;
        cur_index  <= sample_index;
        done_valid <= cur_valid;
        done_seg   <= cur_seg;
      end
      if (phase == PHASE1) begin
        cur_seg <= map_seg && cur_index == 2'd0;
      end
      if (sym_take && phase == PHASE0 && live_count != 5'd16) begin
        live_count <= live_count + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Operand selection
  // ==========================================================================

  // Group A (taps 0-5) is summed in phase 1, B (6-10) in phase 2 and C
  // (11-15) in phase 0. The level codes of the next group and its
  // coefficients are registered one cycle ahead, so a product is a
  // registered coefficient gated by register bits.

  logic [8:0]         next_combo;
  logic [1:0]         next_group;
  logic [1:0]         next_index;
  logic [2:0]         code       [SLOTS];
  logic [2:0]         code_next  [SLOTS];
  logic [2:0]         code_taken [SLOTS];
  logic signed [12:0] coef_i     [SLOTS];
  logic signed [12:0] coef_q     [SLOTS];

  // A live symbol is 8c - 23. Its code c is zero for a tap with no symbol.
  function automatic logic [2:0] code_of(input logic signed [6:0] s);
    return s[0] ? s[5:3] + 3'd3 : 3'd0;
  endfunction

  always_comb begin
    case (phase)
      PHASE0:  next_group = 2'd0;
      PHASE1:  next_group = 2'd1;
      default: next_group = 2'd2;
    endcase
    next_index = phase == PHASE0 ? sample_index : cur_index;
    next_combo = 9'b1 << (3 * next_group + next_index);
  end

  // Group A follows the delay line through a shift at the phase-0 edge.
  always_comb begin
    code_taken[0] = sym_code;
    for (int u = 1; u < SLOTS; u++) begin
      code_taken[u] = code_of(symbol_at(u - 1));
    end

    for (int u = 0; u < SLOTS; u++) begin
      code_next[u] = 3'd0;
    end

    case (phase)
      PHASE0: begin
        for (int u = 0; u < SLOTS; u++) begin
          code_next[u] = sym_take ? code_taken[u] : code_of(symbol_at(u));
        end
      end
      PHASE1: begin
        for (int u = 0; u < SLOTS - 1; u++) begin
          code_next[u] = code_of(symbol_at(6 + u));
        end
      end
      default: begin
        for (int u = 0; u < SLOTS - 1; u++) begin
          code_next[u] = code_of(symbol_at(11 + u));
        end
      end
    endcase
  end

  function automatic int tap_of(input int group, input int u);
    return group == 0 ? u : group == 1 ? 6 + u : 11 + u;
  endfunction

  function automatic logic tap_used(input int group, input int u);
    return group == 0 || u < SLOTS - 1;
  endfunction

  function automatic logic signed [12:0] coef_of(input logic [48*13-1:0] coef, input int u,
                                                 input logic [8:0] combo);
    logic signed [12:0] value;
    value = '0;
    for (int j = 0; j < 9; j++) begin
      if (tap_used(j / 3, u) && combo[j]) begin
        value = value | coef[13 * (3 * tap_of(j / 3, u) + j % 3) +: 13];
      end
    end
    return value;
  endfunction

  always_ff @(posedge clk_vsb or posedge rst_core) begin
    if (rst_core) begin
      for (int u = 0; u < SLOTS; u++) begin
        code[u]   <= 3'd0;
        coef_i[u] <= '0;
        coef_q[u] <= '0;
      end
    end else begin
      for (int u = 0; u < SLOTS; u++) begin
        code[u]   <= code_next[u];
        coef_i[u] <= coef_of(COEF_I, u, next_combo);
        coef_q[u] <= coef_of(COEF_Q, u, next_combo);
      end
    end
  end

  // ==========================================================================
  // Tap products
  // ==========================================================================

  // The product of a live symbol is three shifted copies of the coefficient
  // gated by the bits of c. The -23 rows of all live taps are added once per
  // sample from the offset table.

  logic signed [18:0] term_i [SLOTS];
  logic signed [18:0] term_q [SLOTS];

  always_comb begin
    for (int u = 0; u < SLOTS; u++) begin
      logic signed [18:0] h_i;
      logic signed [18:0] h_q;

      h_i = 19'(coef_i[u]);
      h_q = 19'(coef_q[u]);

      term_i[u] = (code[u][0] ? h_i <<< 3 : 19'sd0)
                + (code[u][1] ? h_i <<< 4 : 19'sd0)
                + (code[u][2] ? h_i <<< 5 : 19'sd0);
      term_q[u] = (code[u][0] ? h_q <<< 3 : 19'sd0)
                + (code[u][1] ? h_q <<< 4 : 19'sd0)
                + (code[u][2] ? h_q <<< 5 : 19'sd0);
    end
  end

  // ==========================================================================
  // Accumulation
  // ==========================================================================

  logic signed [18:0] half_i [2];
  logic signed [18:0] half_q [2];
  logic signed [18:0] offset_i;
  logic signed [18:0] offset_q;
  logic signed [18:0] acc_i;
  logic signed [18:0] acc_q;
  logic signed [18:0] total_i;
  logic signed [18:0] total_q;

  always_ff @(posedge clk_vsb or posedge rst_core) begin
    if (rst_core) begin
      half_i[0] <= '0;
      half_i[1] <= '0;
      half_q[0] <= '0;
      half_q[1] <= '0;
    end else begin
      half_i[0] <= term_i[0] + term_i[1] + term_i[2];
      half_i[1] <= term_i[3] + term_i[4] + term_i[5];
      half_q[0] <= term_q[0] + term_q[1] + term_q[2];
      half_q[1] <= term_q[3] + term_q[4] + term_q[5];
    end
  end

  always_ff @(posedge clk_vsb or posedge rst_core) begin
    if (rst_core) begin
      offset_i <= '0;
      offset_q <= '0;
    end else if (phase == PHASE1) begin
      offset_i <= offset_at(OFFSET_I, 17 * int'(cur_index) + int'(live_count));
      offset_q <= offset_at(OFFSET_Q, 17 * int'(cur_index) + int'(live_count));
    end
  end

  // The rounding constant of round(acc, 3) enters with the first group.
  always_ff @(posedge clk_vsb or posedge rst_core) begin
    if (rst_core) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      case (phase)
        PHASE2: begin
          acc_i <= half_i[0] + half_i[1] + offset_i + 19'sd4;
          acc_q <= half_q[0] + half_q[1] + offset_q + 19'sd4;
        end
        PHASE0: begin
          acc_i <= acc_i + half_i[0] + half_i[1];
          acc_q <= acc_q + half_q[0] + half_q[1];
        end
        default: begin
          acc_i <= acc_i;
          acc_q <= acc_q;
        end
      endcase
    end
  end

  assign total_i = acc_i + half_i[0] + half_i[1];
  assign total_q = acc_q + half_q[0] + half_q[1];

  // ==========================================================================
  // Output
  // ==========================================================================

  // The largest sum is 159,031 (33 times the absolute coefficients of one
  // phase, plus rounding), so sat16 never acts after the shift and is left out.
  always_ff @(posedge clk_vsb or posedge rst_core) begin
    if (rst_core) begin
      y_valid <= 1'b0;
      y_seg   <= 1'b0;
      y_i     <= '0;
      y_q     <= '0;
    end else if (phase == PHASE1) begin
      y_valid <= done_valid;
      y_seg   <= done_seg;
      y_i     <= 16'(total_i >>> 3);
      y_q     <= 16'(total_q >>> 3);
    end
  end

endmodule
