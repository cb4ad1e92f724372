// ============================================================================
// bist_if.sv
// Memory BIST bus registers and read-back
// ============================================================================

module bist_if (
  input  logic            clk,
  input  logic            clk_bist,
  input  logic            bist_en,
  input  logic [3:0]      bist_select,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [8:0]      bist_addr,
  input  logic [31:0]     bist_din,
  input  logic [31:0]     bist_bm,
  output logic [31:0]     bist_dout,
  output logic            bist_clk_en,
  output logic            bist_block,
  output logic            mem_bist_en,
  output logic [3:0]      gain_men_a,
  output logic [3:0]      gain_men_b,
  output logic [3:0]      cap_men,
  output logic            mem_wen,
  output logic            mem_ren,
  output logic [8:0]      mem_addr,
  output logic [31:0]     mem_din,
  output logic [31:0]     mem_bm,
  input  logic [4*32-1:0] gain_dout_a,
  input  logic [4*32-1:0] gain_dout_b,
  input  logic [4*32-1:0] cap_dout
);

  // Nothing here is reset, so BIST runs while rst_n is held low.

  // ==========================================================================
  // Enable copies and functional block
  // ==========================================================================

  // The macro forbids an access in the cycle before and after its BIST
  // enable changes. mem_bist_en is the first copy, so holding the functional
  // enables low while the port or either copy is high covers both cycles.

  // copy_seen is high exactly when either copy is, so the port reaches the
  // functional enables through one gate. It arrives late from the south
  // edge and runs to every macro.
  logic [1:0] enable_seen;
  logic       copy_seen;

  always_ff @(posedge clk) begin
    enable_seen[0] <= bist_en;
    enable_seen[1] <= enable_seen[0];
    copy_seen      <= bist_en || enable_seen[0];
    bist_clk_en    <= bist_en || enable_seen[0] || enable_seen[1];
  end

  assign bist_block  = bist_en || copy_seen;
  assign mem_bist_en = enable_seen[0];

  // ==========================================================================
  // Bus registers
  // ==========================================================================

  // Select 0-3 are the gain tables (bit 3 picks port B), 4-5 the reference
  // and 6-7 the feedback memories.

  logic [3:0] select_seen;
  logic [3:0] select_read;
  logic [3:0] men_a;
  logic [3:0] men_b;
  logic [3:0] men_cap;

  always_ff @(posedge clk_bist) begin
    for (int m = 0; m < 4; m++) begin
      men_a[m]   <= bist_men && bist_select == 4'(m);
      men_b[m]   <= bist_men && bist_select == 4'(8 + m);
      men_cap[m] <= bist_men && bist_select[2:0] == 3'(4 + m);
    end
    mem_wen     <= bist_wen;
    mem_ren     <= bist_ren;
    mem_addr    <= bist_addr;
    mem_din     <= bist_din;
    mem_bm      <= bist_bm;
    select_seen <= bist_select;
    select_read <= select_seen;
  end

  // The bus registers are clocked only from the cycle after bist_en rises,
  // so they may still hold an old enable in the first cycle of mem_bist_en.
  // The per-port enables wait for the second copy.
  assign gain_men_a = enable_seen[1] ? men_a : 4'd0;
  assign gain_men_b = enable_seen[1] ? men_b : 4'd0;
  assign cap_men    = enable_seen[1] ? men_cap : 4'd0;

  // ==========================================================================
  // Read-back
  // ==========================================================================

  // A read on the bus in cycle c reaches the macro in c + 1. Its data is
  // registered next to each macro in c + 2, so the macro's read time and the
  // wire across the die fall in different cycles, and the selected word
  // appears on bist_dout in c + 4.
  logic [2:0]  select_out;
  logic [31:0] read_word [8];

  always_ff @(posedge clk_bist) begin
    for (int m = 0; m < 4; m++) begin
      read_word[m]     <= select_read[3] ? gain_dout_b[m*32 +: 32] : gain_dout_a[m*32 +: 32];
      read_word[4 + m] <= cap_dout[m*32 +: 32];
    end
    select_out <= select_read[2:0];
  end

  always_ff @(posedge clk_bist) begin
    bist_dout <= read_word[select_out];
  end

endmodule
