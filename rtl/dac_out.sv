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
  logic [31:0] entry_next [DEPTH];
  logic        mark_next  [DEPTH];
  logic [1:0]  hold;
  logic [1:0]  hold_next;
  logic [2:0]  count_next;
  logic [2:0]  tail;
  logic        write;
  logic        read;

  assign write = v_valid && advance && slot_phase == PHASE1;
  assign read  = dac_valid && dac_ready;

  assign tail       = read ? buffer_count - 3'd1 : buffer_count;
  assign count_next = tail + 3'(write);

  // ==========================================================================
  // Entries
  // ==========================================================================

  always_comb begin
    for (int k = 0; k < DEPTH - 1; k++) begin
      entry_next[k] = read ? entry[k+1] : entry[k];
      mark_next[k]  = read ? mark[k+1] : mark[k];
    end
    entry_next[DEPTH-1] = entry[DEPTH-1];
    mark_next[DEPTH-1]  = mark[DEPTH-1];

    for (int k = 0; k < DEPTH; k++) begin
      if (write && tail == 3'(k)) begin
        entry_next[k] = {v_q, v_i};
        mark_next[k]  = v_mark;
      end
    end
  end

  always_ff @(posedge clk_dac) begin
    if (rst_core) begin
      entry[0] <= '0;
      mark[0]  <= 1'b0;
    end else begin
      entry[0] <= entry_next[0];
      mark[0]  <= mark_next[0];
    end

    for (int k = 1; k < DEPTH; k++) begin
      entry[k] <= entry_next[k];
      mark[k]  <= mark_next[k];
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

  always_ff @(posedge clk_dac) begin
    if (rst_core) begin
      buffer_count <= 3'd0;
      hold         <= 2'd0;
      dac_valid    <= 1'b0;
      dac_mark_hs  <= 1'b0;
    end else begin
      buffer_count <= count_next;
      hold         <= hold_next;
      dac_valid    <= count_next != 3'd0 && hold_next == 2'd0;
      dac_mark_hs  <= read && mark[0];
    end
  end

endmodule
