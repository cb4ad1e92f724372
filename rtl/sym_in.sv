// ============================================================================
// sym_in.sv
// Symbol register, level map and pilot
// ============================================================================

module sym_in (
  input  logic              clk,
  input  logic              clk_vsb,
  input  logic              rst_core,
  input  logic [1:0]        slot_phase,
  input  logic              sym_valid,
  input  logic [3:0]        sym_data,
  output logic              sym_ready,
  output logic              sym_accept,
  output logic              sym_handshake,
  output logic              sym_avail,
  input  logic              sym_take,
  input  logic              sym_release,
  output logic [2:0]        sym_code,
  output logic signed [6:0] map_s,
  output logic              map_seg
);

  localparam logic [1:0] PHASE0 = 2'd0;

  logic held;
  logic held_next;
  logic held_seg;

  // ==========================================================================
  // Symbol register
  // ==========================================================================

  // The register and sym_ready stay on the ungated clock, so a symbol offered
  // while the filter gate is closed is still taken.

  assign sym_handshake = sym_valid && sym_ready;
  assign sym_avail     = held || sym_handshake;
  assign held_next     = sym_handshake || (held && !sym_release);

  always_ff @(posedge clk or posedge rst_core) begin
    if (rst_core) begin
      held       <= 1'b0;
      sym_ready  <= 1'b0;
      sym_accept <= 1'b0;
    end else begin
      held       <= held_next;
      sym_ready  <= !held_next;
      sym_accept <= sym_handshake;
    end
  end

  always_ff @(posedge clk or posedge rst_core) begin
    if (rst_core) begin
      sym_code <= 3'd0;
      held_seg <= 1'b0;
    end else if (sym_handshake) begin
      sym_code <= sym_data[2:0];
      held_seg <= sym_data[3];
    end
  end

  // ==========================================================================
  // Level map and pilot
  // ==========================================================================

  // Level 2c - 7 plus the pilot 1.25, with two fractional bits
  always_ff @(posedge clk_vsb or posedge rst_core) begin
    if (rst_core) begin
      map_s   <= '0;
      map_seg <= 1'b0;
    end else if (sym_take && slot_phase == PHASE0) begin
      map_s   <= signed'({1'b0, sym_code, 3'b000}) - 7'sd23;
      map_seg <= held_seg;
    end
  end

endmodule
