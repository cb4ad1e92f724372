# ============================================================================
# model.tcl
# Liberty timing model of mode func at one corner
# ============================================================================

# Only this corner is loaded, since with several the fast model takes the
# slow corner's delays.
set views  $::env(VIEWS_DIR)
set corner $::env(CORNER)
set name   [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_RESULTS)/6_final.odb

# ============================================================================
# Constraints without drivers
# ============================================================================
# write_timing_model adds the clock port's driving cell to every arc, and
# the chip applies its own driver again, so the drivers are left out.
set input  [open $views/work/func_ports.sdc]
set lines  [split [read $input] "\n"]
close $input
set kept   [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set left_out [expr {[llength $lines] - [llength $kept]}]
if {$left_out == 0} {
  puts "VIEW FAIL no set_driving_cell found in func_ports.sdc"
  exit 1
}
set sdc $views/work/func_${corner}_undriven.sdc
set output [open $sdc w]
puts $output [join $kept "\n"]
close $output
puts "VIEW constraints of mode func less $left_out set_driving_cell lines"

# Port delays, loads and derates are set aside by write_timing_model, so
# its arcs carry no derate. derate_model.py sets them to the derated flat
# timing afterwards.
read_sdc $sdc
read_spef $views/mersing_exc_$name.spef

# ============================================================================
# Model without derates
# ============================================================================
write_timing_model -scene $corner -library_name mersing_exc_$name -cell_name mersing_exc \
  $views/work/raw_$name.lib
set file [open $views/work/raw_$name.lib]
set text [read $file]
close $file
puts "VIEW wrote work/raw_$name.lib, [regexp -all {timing_type : setup_rising} $text] setup arcs,\
  [regexp -all {timing_type : rising_edge} $text] clock-to-output arcs"
puts "VIEW STEP DONE"
