# ============================================================================
# scan_replace.tcl
# Swap flip-flops for scan flip-flops
# ============================================================================

# This must run before the power grid, since scan_replace crashes on IHP
# once the grid is built. Chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set plain 0
set scan  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
utl::info FLW 910 "scan flip-flops $scan, plain flip-flops $plain"
