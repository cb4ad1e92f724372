// ============================================================================
// standby_power.sv
// Clock gate model and activity dump for gate runs
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Clock gate
// ============================================================================
// The Liberty describes this cell by a statetable, which read_liberty skips,
// so it is written out here: a latch open while CLK is low, then an AND.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule

// ============================================================================
// Bench with activity dump
// ============================================================================
// The bench stands unchanged under this top. The VCD starts at
// +dump_from_ns, and the caller cuts it at the end of the window, because
// $dumpoff has no effect in this simulator.
module standby_power_top;

  mersing_exc_tb bench ();

  real   from_ns;
  string file;

  initial
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      $display("dump of bench.dut from %0.3f ns to %s", $realtime, file);
    end

endmodule
