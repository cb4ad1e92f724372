// ============================================================================
// pre_eq.sv
// Complex FIR pre-equalizer
// ============================================================================

module pre_eq #(
  parameter int EQ_TAPS = 4
) (
  input  logic                    clk_eq,
  input  logic                    rst_core,
  input  logic                    y_valid,
  input  logic                    y_seg,
  input  logic signed [15:0]      y_i,
  input  logic signed [15:0]      y_q,
  input  logic [32*EQ_TAPS-1:0]   taps,
  output logic                    z_valid,
  output logic                    z_seg,
  output logic signed [15:0]      z_i,
  output logic signed [15:0]      z_q
);

  // ==========================================================================
  // Local slot phase
  // ==========================================================================

  // The unit's gate opens and closes only at slot boundaries, so a phase
  // counter on the gated clock stays in step with the slot sequencer's. The
  // local copy keeps the die-wide phase net out of the datapath, and it is
  // one-hot so that no phase decode lies ahead of the wide enables.
  logic phase0;
  logic phase1;
  logic phase2;

  always_ff @(posedge clk_eq or posedge rst_core) begin
    if (rst_core) begin
      phase0 <= 1'b1;
      phase1 <= 1'b0;
      phase2 <= 1'b0;
    end else begin
      phase0 <= phase2;
      phase1 <= phase0;
      phase2 <= phase1;
    end
  end

  localparam int GROUP_TAPS = 4;
  localparam int GROUPS     = (EQ_TAPS + GROUP_TAPS - 1) / GROUP_TAPS;

  // Radix-4 Booth digits of a 17-bit operand, each 0, +-1 or +-2, as
  // {negative, times two, times one}
  function automatic logic [26:0] booth(input logic signed [16:0] value);
    logic [18:0] extended;
    logic [8:0]  one;
    logic [8:0]  two;
    logic [8:0]  neg;
    extended = {value[16], value, 1'b0};
    for (int j = 0; j < 9; j++) begin
      logic [2:0] window;
      window = extended[2*j +: 3];
      one[j] = window[1] ^ window[0];
      two[j] = window == 3'b011 || window == 3'b100;
      neg[j] = window[2] && !(window[1] && window[0]);
    end
    return {neg, two, one};
  endfunction

  // ==========================================================================
  // Delay line
  // ==========================================================================

  // Each tap keeps its own sample with Q - I and I + Q, so a line register
  // feeds only its own tap and the next one.

  logic signed [15:0] line_i    [EQ_TAPS];
  logic signed [15:0] line_q    [EQ_TAPS];
  logic signed [16:0] line_diff [EQ_TAPS];
  logic signed [16:0] line_sum  [EQ_TAPS];
  logic signed [16:0] entry_diff;
  logic               entry_valid;
  logic               entry_seg;
  logic               older_valid;
  logic               older_seg;

  assign entry_diff = 17'(y_q) - 17'(y_i);

  always_ff @(posedge clk_eq or posedge rst_core) begin
    if (rst_core) begin
      for (int t = 0; t < EQ_TAPS; t++) begin
        line_i[t]    <= '0;
        line_q[t]    <= '0;
        line_diff[t] <= '0;
        line_sum[t]  <= '0;
      end
    end else if (phase2 && y_valid) begin
      line_i[0]    <= y_i;
      line_q[0]    <= y_q;
      line_diff[0] <= entry_diff;
      line_sum[0]  <= 17'(y_i) + 17'(y_q);
      for (int t = 1; t < EQ_TAPS; t++) begin
        line_i[t]    <= line_i[t-1];
        line_q[t]    <= line_q[t-1];
        line_diff[t] <= line_diff[t-1];
        line_sum[t]  <= line_sum[t-1];
      end
    end
  end

  always_ff @(posedge clk_eq or posedge rst_core) begin
    if (rst_core) begin
      entry_valid <= 1'b0;
      entry_seg   <= 1'b0;
      older_valid <= 1'b0;
      older_seg   <= 1'b0;
    end else if (phase2) begin
      entry_valid <= y_valid;
      entry_seg   <= y_seg;
      older_valid <= entry_valid;
      older_seg   <= entry_seg;
    end
  end

  // ==========================================================================
  // Tap products
  // ==========================================================================

  // (w_i + j w_q)(y_i + j y_q) takes three products, one a cycle:
  //   phase 0  w_i (y_q - y_i)
  //   phase 1  w_q (y_i + y_q)
  //   phase 2  y_i (w_i + w_q)
  // The operands are registered one cycle ahead, so each multiplier runs
  // from flip-flop to flip-flop.

  logic signed [15:0] tap_q    [EQ_TAPS];
  logic signed [16:0] tap_sum  [EQ_TAPS];
  logic signed [15:0] narrow   [EQ_TAPS];
  logic [26:0]        wide     [EQ_TAPS];
  logic signed [25:0] part_lo  [EQ_TAPS];
  logic signed [23:0] part_hi  [EQ_TAPS];

  // The active taps change at the edge that ends phase 2. w_i is loaded
  // from them at that edge, and w_q and w_i + w_q are kept from the same
  // tap set for the two loads that follow, so all products of one sample
  // use one tap set.
  always_ff @(posedge clk_eq or posedge rst_core) begin
    if (rst_core) begin
      for (int t = 0; t < EQ_TAPS; t++) begin
        tap_q[t]   <= '0;
        tap_sum[t] <= '0;
      end
    end else if (phase2) begin
      for (int t = 0; t < EQ_TAPS; t++) begin
        tap_q[t]   <= signed'(taps[32*t+16 +: 16]);
        tap_sum[t] <= 17'(signed'(taps[32*t +: 16])) + 17'(signed'(taps[32*t+16 +: 16]));
      end
    end
  end

  // The 17-bit operand is registered as its Booth digits. The phase-0
  // operand follows the delay line through the shift at the same edge.
  logic signed [16:0] shifted_diff [EQ_TAPS];

  always_comb begin
    shifted_diff[0] = entry_diff;
    for (int t = 1; t < EQ_TAPS; t++) begin
      shifted_diff[t] = line_diff[t-1];
    end
  end

  always_ff @(posedge clk_eq or posedge rst_core) begin
    if (rst_core) begin
      for (int t = 0; t < EQ_TAPS; t++) begin
        narrow[t] <= '0;
        wide[t]   <= '0;
      end
    end else begin
      for (int t = 0; t < EQ_TAPS; t++) begin
        if (phase2) begin
          narrow[t] <= signed'(taps[32*t +: 16]);
          wide[t]   <= booth(y_valid ? shifted_diff[t] : line_diff[t]);
        end else if (phase0) begin
          narrow[t] <= tap_q[t];
          wide[t]   <= booth(line_sum[t]);
        end else begin
          narrow[t] <= line_i[t];
          wide[t]   <= booth(tap_sum[t]);
        end
      end
    end
  end

  // One 3:2 compressor row, {carry, sum}
  function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b,
                                           input logic [35:0] c);
    logic [35:0] sum;
    logic [35:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // A negative digit inverts its row, and the +1 of every inversion goes
  // into the low part. Digits 0-4 and 5-8 are summed apart, each through
  // 3:2 compressors and one carry-propagate adder, and both parts are
  // registered.
  always_ff @(posedge clk_eq or posedge rst_core) begin
    if (rst_core) begin
      for (int t = 0; t < EQ_TAPS; t++) begin
        part_lo[t] <= '0;
        part_hi[t] <= '0;
      end
    end else begin
      for (int t = 0; t < EQ_TAPS; t++) begin
        logic [8:0]        one;
        logic [8:0]        two;
        logic [8:0]        neg;
        logic [8:0][35:0]  row;
        logic [35:0]       inversions;
        logic [35:0]       sum_a;
        logic [35:0]       carry_a;
        logic [35:0]       sum_b;
        logic [35:0]       carry_b;
        logic [35:0]       sum_c;
        logic [35:0]       carry_c;
        logic [35:0]       sum_d;
        logic [35:0]       carry_d;

        {neg, two, one} = wide[t];
        inversions      = '0;
        for (int j = 0; j < 9; j++) begin
          logic signed [17:0] value;

          value = (one[j] ? 18'(narrow[t]) : 18'sd0)
                | (two[j] ? 18'(narrow[t]) <<< 1 : 18'sd0);
          value = neg[j] ? ~value : value;

          row[j]            = 36'(value) <<< (j < 5 ? 2 * j : 2 * j - 10);
          inversions[2 * j] = neg[j];
        end

        {carry_a, sum_a} = compress(row[0], row[1], row[2]);
        {carry_b, sum_b} = compress(row[3], row[4], inversions);
        {carry_c, sum_c} = compress(sum_a, carry_a, sum_b);
        {carry_d, sum_d} = compress(sum_c, carry_c, carry_b);
        part_lo[t]       <= 26'(sum_d) + 26'(carry_d);

        {carry_a, sum_a} = compress(row[5], row[6], row[7]);
        {carry_b, sum_b} = compress(sum_a, carry_a, row[8]);
        part_hi[t]       <= 24'(sum_b) + 24'(carry_b);
      end
    end
  end

  // ==========================================================================
  // Sums over the taps
  // ==========================================================================

  // Products of one kind are summed in groups of four taps, the groups are
  // summed in the next cycle, and the last sum (phase 2 products) goes
  // straight into the output stage.

  logic signed [34:0] group_sum [GROUPS];
  logic signed [35:0] all_groups;
  logic signed [35:0] sum_diff;
  logic signed [35:0] sum_sum;

  always_ff @(posedge clk_eq or posedge rst_core) begin
    if (rst_core) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_sum[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        logic signed [34:0] value;
        value = '0;
        for (int t = 0; t < EQ_TAPS; t++) begin
          if (t / GROUP_TAPS == g) begin
            value = value + 35'(part_lo[t]) + (35'(part_hi[t]) <<< 10);
          end
        end
        group_sum[g] <= value;
      end
    end
  end

  always_comb begin
    all_groups = '0;
    for (int g = 0; g < GROUPS; g++) begin
      all_groups = all_groups + 36'(group_sum[g]);
    end
  end

  always_ff @(posedge clk_eq or posedge rst_core) begin
    if (rst_core) begin
      sum_diff <= '0;
      sum_sum  <= '0;
    end else begin
      if (phase2) begin
        sum_diff <= all_groups;
      end
      if (phase0) begin
        sum_sum <= all_groups;
      end
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  // real = P(phase 2) - P(phase 1), imaginary = P(phase 2) + P(phase 0). The
  // group sums enter both totals directly, so each is one carry-save tree
  // with one carry-propagate adder. 8192 rounds at bit 14.

  logic signed [36:0] real_part;
  logic signed [36:0] imag_part;

  always_comb begin
    real_part = 37'sd8192 - 37'(sum_sum);
    imag_part = 37'sd8192 + 37'(sum_diff);
    for (int g = 0; g < GROUPS; g++) begin
      real_part = real_part + 37'(group_sum[g]);
      imag_part = imag_part + 37'(group_sum[g]);
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [36:0] value);
    logic signed [22:0] shifted;
    shifted = 23'(value >>> 14);
    if (shifted > 23'sd32767) begin
      return 16'sh7fff;
    end
    if (shifted < -23'sd32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk_eq or posedge rst_core) begin
    if (rst_core) begin
      z_valid <= 1'b0;
      z_seg   <= 1'b0;
      z_i     <= '0;
      z_q     <= '0;
    end else if (phase1) begin
      z_valid <= older_valid;
      z_seg   <= older_seg;
      z_i     <= saturate(real_part);
      z_q     <= saturate(imag_part);
    end
  end

endmodule
