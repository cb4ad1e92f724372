// ============================================================================
// slot_seq.sv
// Slot phase, advance decision and datapath gate enables
// ============================================================================

module slot_seq (
  input  logic       clk,
  input  logic       rst_core,
  input  logic       core_clear,
  output logic [1:0] slot_phase,
  output logic       advance,
  input  logic       sym_avail,
  input  logic       sym_handshake,
  input  logic       sym_accept,
  input  logic       sym_valid,
  output logic       sym_take,
  output logic       sym_release,
  output logic       sample_valid,
  output logic [1:0] sample_index,
  input  logic [2:0] buffer_count,
  output logic [1:0] first_hold,
  output logic       vsb_clk_en,
  output logic       eq_clk_en,
  output logic       dpd_clk_en,
  output logic       dac_clk_en,
  output logic       dp_busy,
  input  logic       ask_ahead,
  input  logic       read_seen,
  output logic       stream_start,
  output logic       stall,
  output logic       out_empty
);

  localparam logic [1:0] PHASE0 = 2'd0;
  localparam logic [1:0] PHASE2 = 2'd2;

  // A sample starts at age 0 and is written to the output buffer in phase 0
  // of its age-6 slot. The predistorter output register clears at the end
  // of that slot.
  localparam int AGES      = 7;
  localparam int WRITE_AGE = 6;
  localparam int DEPTH     = 4;
  localparam logic [5:0] SPAN_MAX = 6'd63;
  localparam logic [6:0] SPAN_GAP = 7'd4;

  logic [AGES-1:0] age;
  logic [1:0]      index;
  logic            take;
  logic [AGES-1:0] next_age;
  logic [1:0]      next_index;
  logic            next_take;
  logic            next_advance;
  logic            writing;
  logic            writing_soon;
  logic            busy_now;
  logic            in_stream_seen;
  logic            hold_seen;
  logic            valid_seen;
  logic            accept_seen;
  logic            offer_held;
  logic            offer_clean;
  logic            offer_fresh;
  logic [5:0]      offer_age;
  logic [5:0]      offer_span;
  logic [4:0]      pending;
  logic            measuring;
  logic            anchored;
  logic [4:0]      ahead;
  logic [5:0]      span;
  logic [5:0]      span_ref;
  logic [5:0]      span_min;
  logic            departs;
  logic            departs_short;
  logic            departs_long;

  // ==========================================================================
  // Slot phase
  // ==========================================================================

  always_ff @(posedge clk or posedge rst_core) begin
    if (rst_core) begin
      slot_phase <= PHASE0;
    end else if (slot_phase == PHASE2) begin
      slot_phase <= PHASE0;
    end else begin
      slot_phase <= slot_phase + 2'd1;
    end
  end

  // ==========================================================================
  // Samples in flight
  // ==========================================================================

  // Samples move one age per advancing slot and hold in a stalled one. Age 0
  // of the next slot is the next sample of the current symbol, else the held
  // symbol if there is one.
  always_comb begin
    next_age   = advance ? age << 1 : age;
    next_index = index;
    next_take  = take;

    if (advance || !age[0]) begin
      if (advance && age[0] && index != 2'd2) begin
        next_age[0] = 1'b1;
        next_index  = index + 2'd1;
        next_take   = 1'b0;
      end else begin
        next_age[0] = sym_avail;
        next_index  = 2'd0;
        next_take   = sym_avail;
      end
    end
  end

  // The next slot stalls only if it would write a full buffer. The count
  // read here already holds every write before the next slot.
  assign next_advance = !(next_age[WRITE_AGE] && buffer_count == 3'(DEPTH));

  always_ff @(posedge clk or posedge rst_core) begin
    if (rst_core) begin
      age          <= '0;
      index        <= 2'd0;
      take         <= 1'b0;
      advance      <= 1'b0;
      sym_take     <= 1'b0;
      sample_valid <= 1'b0;
      sample_index <= 2'd0;
    end else if (slot_phase == PHASE2) begin
      age          <= next_age;
      index        <= next_index;
      take         <= next_take;
      advance      <= next_advance;
      sym_take     <= next_take && next_advance;
      sample_valid <= next_age[0] && next_advance;
      sample_index <= next_index;
    end
  end

  // The symbol register is freed when the second sample of its symbol ends,
  // so the next symbol can be taken in the third sample's slot and start
  // right after it.
  assign sym_release = slot_phase == PHASE2 && advance && age[0] && index == 2'd1;

  // ==========================================================================
  // Gate enables
  // ==========================================================================

  assign writing      = slot_phase == PHASE0 && advance && age[WRITE_AGE];
  assign writing_soon = slot_phase == PHASE2 && next_age[WRITE_AGE];

  // Gate enables clear synchronously, so that their clear at reset is a
  // timed path to the gate.
  always_ff @(posedge clk) begin
    if (core_clear) begin
      vsb_clk_en <= 1'b0;
      eq_clk_en  <= 1'b0;
      dpd_clk_en <= 1'b0;
    end else if (slot_phase == PHASE2) begin
      vsb_clk_en <= next_advance && |next_age[2:0];
      eq_clk_en  <= next_advance && |next_age[4:1];
      dpd_clk_en <= next_advance && |next_age[AGES-1:3];
    end
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      dac_clk_en <= 1'b0;
    end else begin
      dac_clk_en <= buffer_count != 3'd0 || writing || writing_soon;
    end
  end

  always_ff @(posedge clk or posedge rst_core) begin
    if (rst_core) begin
      dp_busy <= 1'b0;
    end else begin
      dp_busy <= |age || buffer_count != 3'd0 || sym_avail;
    end
  end

  // ==========================================================================
  // Stream-start hold
  // ==========================================================================

  // A symbol taken while nothing is in flight or buffered starts a stream.
  // Its first sample would reach the DAC port 20 to 22 cycles after the
  // handshake, so the buffer holds it for the rest of 24 cycles. A sample
  // keeps its write age for two cycles after the phase-0 write, in which
  // the DAC can already take it, so it counts only until the write. A
  // stalled write finds the buffer full, and the count covers it.
  assign busy_now = |age[WRITE_AGE-1:0]
                 || (age[WRITE_AGE] && slot_phase == PHASE0)
                 || buffer_count != 3'd0;

  always_ff @(posedge clk or posedge rst_core) begin
    if (rst_core) begin
      first_hold <= 2'd0;
    end else if (sym_handshake && !busy_now) begin
      first_hold <= slot_phase + 2'd1;
    end else if (writing) begin
      first_hold <= 2'd0;
    end
  end

  // ==========================================================================
  // Delay events
  // ==========================================================================

  // The stream and hold state are registered once to line up with
  // ask_ahead, which describes the cycle before it. A symbol held in sym_in
  // counts as in flight. busy_now is used rather than age, because a sample
  // keeps its write age for two cycles after the write, when the DAC may
  // already have taken the last sample of a stream. stall carries both
  // OUT_LATE events that are decided here: a stall decision and a long span.
  always_ff @(posedge clk or posedge rst_core) begin
    if (rst_core) begin
      stream_start   <= 1'b0;
      stall          <= 1'b0;
      in_stream_seen <= 1'b0;
      hold_seen      <= 1'b0;
      out_empty      <= 1'b0;
    end else begin
      stream_start   <= sym_handshake && !busy_now;
      stall          <= (slot_phase == PHASE2 && !next_advance) || departs_long;
      in_stream_seen <= busy_now || (sym_avail && !sym_handshake);
      hold_seen      <= first_hold != 2'd0;
      out_empty      <= (ask_ahead && in_stream_seen && !hold_seen) || departs_short;
    end
  end

  // The offer of a symbol is the first cycle of the run of sym_valid high
  // that ends in its handshake, and its span is the number of cycles from
  // its offer to the DAC handshake that takes its first sample, up to
  // SPAN_MAX. A symbol is measured if sym_valid was low in the cycle before
  // its offer and no measured symbol's first sample is still to leave. A
  // symbol offered in the cycle after the handshake before it is left out,
  // because it may have waited at a source that holds symbols back. span_ref
  // and span_min are the longest and the shortest span measured in the
  // stream since its start or since the last short or long span, which they
  // include. With symbols at the line rate and a rate-locked DAC, every span
  // lies within one cycle of both. A DAC that has gained one sample on the
  // symbol stream, at any rate, takes each first sample one DAC period (3.56
  // cycles) sooner, so a span SPAN_GAP cycles or more under span_ref is
  // short and an OUT_EMPTY event. A DAC that has lost one sample takes each
  // first sample one DAC period later, so a span SPAN_GAP cycles or more
  // over span_min is long and an OUT_LATE event. SPAN_GAP leaves room for a
  // source that is one cycle off its place at the line rate.
  //
  // It all runs one cycle late, from registered handshakes and sym_valid.
  // offer_span and offer_fresh describe the run of a symbol taken in the
  // cycle before. pending is the number of samples of the symbols taken
  // that the DAC has not taken, and ahead counts down the samples in front
  // of the measured symbol's first sample. The measurement restarts at a
  // stream start, so that no state left by scan shifting outlives a stream.
  assign offer_span    = !offer_held              ? 6'd1 :
                         offer_age != SPAN_MAX    ? offer_age + 6'd1 : SPAN_MAX;
  assign offer_fresh   = offer_held ? offer_clean : !accept_seen;
  assign departs       = measuring && read_seen && ahead == 5'd0;
  assign departs_short = departs && anchored && {1'b0, span} + SPAN_GAP <= {1'b0, span_ref};
  assign departs_long  = departs && anchored && {1'b0, span} >= {1'b0, span_min} + SPAN_GAP;

  always_ff @(posedge clk or posedge rst_core) begin
    if (rst_core) begin
      valid_seen  <= 1'b0;
      accept_seen <= 1'b0;
      offer_held  <= 1'b0;
      offer_clean <= 1'b0;
      offer_age   <= 6'd0;
      pending     <= 5'd0;
      measuring   <= 1'b0;
      anchored    <= 1'b0;
      ahead       <= 5'd0;
      span        <= 6'd0;
      span_ref    <= 6'd0;
      span_min    <= 6'd0;
    end else begin
      valid_seen  <= sym_valid;
      accept_seen <= sym_accept;
      offer_held  <= valid_seen && !sym_accept;
      offer_clean <= offer_fresh;
      offer_age   <= offer_span;

      if (stream_start) begin
        pending <= 5'd3;
      end else begin
        pending <= pending + (sym_accept ? 5'd3 : 5'd0) - 5'(read_seen);
      end

      if (measuring && span != SPAN_MAX) begin
        span <= span + 6'd1;
      end
      if (departs) begin
        measuring <= 1'b0;
        anchored  <= 1'b1;
        if (!anchored || departs_short || span > span_ref) begin
          span_ref <= span;
        end
        if (!anchored || departs_short || departs_long || span < span_min) begin
          span_min <= span;
        end
      end else if (measuring && read_seen) begin
        ahead <= ahead - 5'd1;
      end
      if (sym_accept && offer_fresh && (stream_start || !measuring || departs)) begin
        measuring <= 1'b1;
        ahead     <= stream_start ? 5'd0 : pending - 5'(read_seen);
        span      <= offer_span;
      end else if (stream_start) begin
        measuring <= 1'b0;
      end
      if (stream_start) begin
        anchored <= 1'b0;
      end
    end
  end

endmodule
