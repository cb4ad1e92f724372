// ============================================================================
// reset_sync.sv
// Two-stage reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Both edges of rst_n are synchronized. Neither stage has an asynchronous
  // reset, so no reset edge reaches the domain between clock edges.
  always_ff @(posedge clk) begin
    stage1 <= !rst_n;
    stage2 <= stage1;
  end

  assign rst = test_mode ? !rst_n : stage2;

endmodule
