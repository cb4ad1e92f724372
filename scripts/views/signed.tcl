# ============================================================================
# signed.tcl
# Port slacks under the flow's constraint files
# ============================================================================

# The flow's files are read as sign-off reads them: one corner, the final
# database, parasitics before the constraints and again after them.
source [file join [file dirname [info script]] port_timing.tcl]
set views  $::env(VIEWS_DIR)
set mode   $::env(MODE)
set corner $::env(CORNER)
set name   [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_RESULTS)/6_final.odb
read_spef $views/mersing_exc_$name.spef

set ::clock_tree_built 1
foreach file $::env(SDC_FILES) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $views/mersing_exc_$name.spef

write_port_slacks $views/work/signed_${mode}_$corner.txt

# The register whose clock arrival the helper took as each clock's
# reference at this corner.
set file [open $views/work/reference_${mode}_$corner.txt w]
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  set latency [pin_latency $pin]
  puts $file [list $clock $pin $latency]
  puts [format "VIEW %s %s: %s reference %s at %.4f ns, mean %.4f ns" $mode $name $clock $pin $latency \
    [mean_clock_arrival $clock]]
}
close $file
puts "VIEW $mode $name under the flow's files: worst setup [format %.3f [worst_slack -max]] ns,\
  hold [format %.3f [worst_slack -min]] ns"
puts "VIEW STEP DONE"
