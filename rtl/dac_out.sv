// ============================================================================
// dac_out.sv
// Four-entry output buffer to the DAC
// ============================================================================

module dac_out (
  input  logic               clk_dac,
  input  logic               rst_core,
  input  logic [1:0]         slot_phase,
  input  logic               advance,
  input  logic               v_valid,
  input  logic               v_mark,
  input  logic signed [15:0] v_i,
  input  logic signed [15:0] v_q,
  input  logic [1:0]         first_hold,
  output logic               dac_valid,
  output logic [15:0]        dac_i,
  output logic [15:0]        dac_q,
  input  logic               dac_ready,
  output logic               dac_mark_hs,
  output logic [2:0]         buffer_count
);

  localparam logic [1:0] PHASE1 = 2'd1;
  localparam int         DEPTH  = 4;

  // Entry 0 is the head and drives the port.
  logic [31:0] entry      [DEPTH];
  logic        mark       [DEPTH];
  logic [31:0] entry_stay [DEPTH];
  logic        mark_stay  [DEPTH];
  logic [31:0] entry_pop  [DEPTH];
  logic        mark_pop   [DEPTH];
  logic [31:0] entry_next [DEPTH];
  logic        mark_next  [DEPTH];
  logic [1:0]  hold;
  logic [1:0]  hold_next;
  logic [2:0]  count_stay;
  logic [2:0]  count_pop;
  logic [2:0]  count_next;
  logic        write;
  logic        read;

  assign write = v_valid && advance && slot_phase == PHASE1;
  assign read  = dac_valid && dac_ready;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The next state is formed for both outcomes of the handshake, and
  // dac_ready only picks one. It arrives late across the die and would
  // otherwise fan out through the write position logic.

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_stay[k] = entry[k];
      mark_stay[k]  = mark[k];
      if (write && buffer_count == 3'(k)) begin
        entry_stay[k] = {v_q, v_i};
        mark_stay[k]  = v_mark;
      end
    end

    for (int k = 0; k < DEPTH - 1; k++) begin
      entry_pop[k] = entry[k+1];
      mark_pop[k]  = mark[k+1];
      if (write && buffer_count == 3'(k + 1)) begin
        entry_pop[k] = {v_q, v_i};
        mark_pop[k]  = v_mark;
      end
    end
    entry_pop[DEPTH-1] = entry[DEPTH-1];
    mark_pop[DEPTH-1]  = mark[DEPTH-1];

    for (int k = 0; k < DEPTH; k++) begin
      entry_next[k] = read ? entry_pop[k] : entry_stay[k];
      mark_next[k]  = read ? mark_pop[k] : mark_stay[k];
    end
  end

  assign count_stay = buffer_count + 3'(write);
  assign count_pop  = buffer_count + 3'(write) - 3'd1;
  assign count_next = read ? count_pop : count_stay;

  always_ff @(posedge clk_dac or posedge rst_core) begin
    if (rst_core) begin
      for (int k = 0; k < DEPTH; k++) begin
        entry[k] <= '0;
        mark[k]  <= 1'b0;
      end
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        entry[k] <= entry_next[k];
        mark[k]  <= mark_next[k];
      end
    end
  end

  assign dac_i = entry[0][15:0];
  assign dac_q = entry[0][31:16];

  // ==========================================================================
  // Occupancy, hold and handshake
  // ==========================================================================

  // first_hold is non-zero only for the first sample of a stream, which
  // always arrives at an empty buffer.
  always_comb begin
    if (write && first_hold != 2'd0) begin
      hold_next = first_hold;
    end else if (hold != 2'd0) begin
      hold_next = hold - 2'd1;
    end else begin
      hold_next = 2'd0;
    end
  end

  always_ff @(posedge clk_dac or posedge rst_core) begin
    if (rst_core) begin
      buffer_count <= 3'd0;
      hold         <= 2'd0;
      dac_valid    <= 1'b0;
      dac_mark_hs  <= 1'b0;
    end else begin
      buffer_count <= count_next;
      hold         <= hold_next;
      dac_valid    <= (read ? count_pop != 3'd0 : count_stay != 3'd0) && hold_next == 2'd0;
      dac_mark_hs  <= read && mark[0];
    end
  end

endmodule
