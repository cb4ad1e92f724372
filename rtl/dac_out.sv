// ============================================================================
// dac_out.sv
// Four-entry output buffer to the DAC
// ============================================================================

module dac_out (
  input  logic               clk,
  input  logic               clk_dac,
  input  logic               rst_core,
  input  logic               core_clear,
  input  logic               dac_clk_en,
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
  output logic               read_seen,
  output logic               dac_mark_hs,
  output logic [2:0]         buffer_count,
  output logic               late_wait,
  output logic               ask_ahead
);

  localparam logic [1:0]  PHASE0 = 2'd0;
  localparam int          DEPTH  = 4;
  localparam int          RING   = DEPTH - 1;
  localparam logic [10:0] CYCLE  = 11'd512;
  localparam logic [10:0] PERIOD = 11'd1823;

  // The head drives the port. The samples behind it wait in a ring and
  // never move, so dac_ready, which arrives late across the die, selects
  // only the head's next value, the read position and the count.
  logic [31:0] head;
  logic        head_mark;
  logic [31:0] ring      [RING];
  logic        ring_mark [RING];
  logic [1:0]  ring_read;
  logic [1:0]  ring_write;
  logic [31:0] head_pop;
  logic        mark_pop;
  logic [31:0] head_stay;
  logic        mark_stay;
  logic [2:0]  hold;
  logic [2:0]  hold_next;
  logic [2:0]  count_stay;
  logic [2:0]  count_pop;
  logic [2:0]  count_next;
  logic        write;
  logic        read;
  logic        waiting;
  logic [2:0]  wait_count;
  logic        ask_seen;
  logic        valid_seen;
  logic [10:0] lead_seen;
  logic        lead_add;
  logic [11:0] lead_sum;
  logic [10:0] lead;

  assign write = v_valid && advance && slot_phase == PHASE0;
  assign read  = dac_valid && dac_ready;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // With n samples held, the ring holds n - 1 of them from ring_read on, and
  // a write goes to the head if n is 0 and to the ring after them otherwise.
  // A write that meets the read of the only sample goes to the head, and its
  // copy in the ring is never read.
  function automatic logic [1:0] ring_at(input logic [1:0] start, input logic [2:0] offset);
    return 2'((int'(start) + int'(offset)) % RING);
  endfunction

  assign ring_write = ring_at(ring_read, buffer_count + 3'(RING - 1));

  always_comb begin
    head_stay = head;
    mark_stay = head_mark;
    if (write && buffer_count == 3'd0) begin
      head_stay = {v_q, v_i};
      mark_stay = v_mark;
    end

    head_pop = {v_q, v_i};
    mark_pop = v_mark;
    if (buffer_count >= 3'd2) begin
      head_pop = ring[ring_read];
      mark_pop = ring_mark[ring_read];
    end
  end

  assign count_stay = buffer_count + 3'(write);
  assign count_pop  = buffer_count + 3'(write) - 3'd1;
  assign count_next = read ? count_pop : count_stay;

  // The head and dac_valid drive the ports. They run on the free clock with
  // the gate's enable and clear synchronously, so that their clear at reset
  // is a timed path to the ports.
  always_ff @(posedge clk) begin
    if (core_clear) begin
      head <= '0;
    end else if (dac_clk_en) begin
      head <= read ? head_pop : head_stay;
    end
  end

  always_ff @(posedge clk_dac or posedge rst_core) begin
    if (rst_core) begin
      head_mark <= 1'b0;
      ring_read <= 2'd0;
      for (int k = 0; k < RING; k++) begin
        ring[k]      <= '0;
        ring_mark[k] <= 1'b0;
      end
    end else begin
      head_mark <= read ? mark_pop : mark_stay;
      if (read && buffer_count >= 3'd2) begin
        ring_read <= ring_at(ring_read, 3'd1);
      end
      for (int k = 0; k < RING; k++) begin
        if (write && buffer_count != 3'd0 && ring_write == 2'(k)) begin
          ring[k]      <= {v_q, v_i};
          ring_mark[k] <= v_mark;
        end
      end
    end
  end

  assign dac_i = head[15:0];
  assign dac_q = head[31:16];

  // ==========================================================================
  // Occupancy, hold and handshake
  // ==========================================================================

  // first_hold is non-zero only for the first sample of a stream, which
  // always arrives at an empty buffer. It is one more than the slot phase
  // of the symbol's handshake, and the sample waits one cycle longer than
  // that, 2 to 4 cycles.
  always_comb begin
    if (write && first_hold != 2'd0) begin
      hold_next = 3'(first_hold) + 3'd1;
    end else if (hold != 3'd0) begin
      hold_next = hold - 3'd1;
    end else begin
      hold_next = 3'd0;
    end
  end

  always_ff @(posedge clk_dac or posedge rst_core) begin
    if (rst_core) begin
      buffer_count <= 3'd0;
      hold         <= 3'd0;
      dac_mark_hs  <= 1'b0;
    end else begin
      buffer_count <= count_next;
      hold         <= hold_next;
      dac_mark_hs  <= read && head_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      dac_valid <= 1'b0;
    end else if (dac_clk_en) begin
      dac_valid <= (read ? count_pop != 3'd0 : count_stay != 3'd0) && hold_next == 3'd0;
    end
  end

  // ==========================================================================
  // Delay events
  // ==========================================================================

  // These run on the free clock, because the gate is closed while the
  // buffer is empty, which is when an empty ask comes. The wait count stops
  // at 4, so a wait of any length gives one late_wait pulse.
  assign waiting = dac_valid && !dac_ready;

  // lead is how far the asks run ahead of one per PERIOD, in 1/512 of a
  // cycle. PERIOD is 3.5605 cycles, 384 ppm under the period of a
  // rate-locked DAC, so such a DAC never has a lead of one cycle at an ask.
  // A DAC that takes one sample more than its instants does, also when it
  // never finds the port empty. A handshake that raises ask_ahead adds
  // nothing, so that one early sample gives a short run of pulses.
  //
  // The count is kept one cycle late and brought up to date from the
  // registered ask and dac_valid, so that dac_ready, which arrives late
  // across the die, drives only ask_seen and the last gate of ask_ahead,
  // apart from the head and the buffer. read_seen is the handshake of the
  // cycle before.
  assign read_seen = ask_seen && valid_seen;
  assign lead_add = ask_seen && !(read_seen && lead_seen >= CYCLE);
  assign lead_sum = {1'b0, lead_seen} + 12'(PERIOD - CYCLE);

  always_comb begin
    if (lead_add) begin
      lead = lead_sum[11] ? 11'h7FF : lead_sum[10:0];
    end else if (lead_seen >= CYCLE) begin
      lead = lead_seen - CYCLE;
    end else begin
      lead = 11'd0;
    end
  end

  always_ff @(posedge clk or posedge rst_core) begin
    if (rst_core) begin
      wait_count <= 3'd0;
      late_wait  <= 1'b0;
      ask_seen   <= 1'b0;
      valid_seen <= 1'b0;
      lead_seen  <= 11'd0;
      ask_ahead  <= 1'b0;
    end else begin
      if (!waiting) begin
        wait_count <= 3'd0;
      end else if (wait_count != 3'd4) begin
        wait_count <= wait_count + 3'd1;
      end
      late_wait <= waiting && wait_count == 3'd3;
      ask_seen   <= dac_ready;
      valid_seen <= dac_valid;
      lead_seen  <= lead;
      ask_ahead  <= dac_ready && (dac_valid ? lead >= CYCLE : hold == 3'd0);
    end
  end

endmodule
