# ============================================================================
# flat.tcl
# Flat port timing and SPEF read-back at one corner
# ============================================================================

source [file join [file dirname [info script]] port_timing.tcl]
set views  $::env(VIEWS_DIR)
set corner $::env(CORNER)
set name   [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
source $views/work/libraries.tcl
file delete $views/work/flat_$corner.txt
if {$corner eq "slow"} {
  file delete $views/work/netlist_ports.txt
}

# ============================================================================
# Netlist
# ============================================================================
foreach lib $libraries($corner) {
  read_liberty $lib
}
read_verilog $views/mersing_exc.v
link_design mersing_exc

if {$corner eq "slow"} {
  set file [open $views/work/netlist_ports.txt w]
  foreach port [get_ports *] {
    puts $file [list [get_full_name $port] [get_property $port direction]]
  }
  close $file
  puts "VIEW netlist mersing_exc.v: [llength [get_ports *]] port bits, [llength [get_cells *]] instances"
}

# ============================================================================
# Constraints
# ============================================================================
# Port delays count from the clock ports here, as the timing model's arcs
# do.
if {$corner ne "typ"} {
  read_sdc $views/work/func_ports.sdc
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# ============================================================================
# Parasitics
# ============================================================================
# Every message of the reader is a net or pin that it could not place.
sta::redirect_string_begin
set read_error [catch {read_spef $views/mersing_exc_$name.spef} message]
set read_log [sta::redirect_string_end]
set complaints [lsearch -all -inline -regexp [split $read_log "\n"] {(?i)warning|error}]
if {$read_error} {
  lappend complaints $message
}
if {[llength $complaints]} {
  puts "VIEW FAIL mersing_exc_$name.spef: [llength $complaints] messages from read_spef"
  foreach line [lrange $complaints 0 9] { puts "VIEW   $line" }
  exit 1
}

# A driver whose output reaches no other pin (the tree's dummy loads) has
# no wire to annotate. Any other driver without parasitics fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated listed partial]} {
  puts "VIEW FAIL no annotation counts in:\n$annotation"
  exit 1
}
set dangling 0
set missing {}
foreach driver [string trim $listed] {
  set nets [get_nets -quiet -of_objects [get_pins $driver]]
  if {![llength $nets] || [llength [get_pins -quiet -of_objects $nets]] + [llength [get_ports -quiet -of_objects $nets]] < 2} {
    incr dangling
  } else {
    lappend missing $driver
  }
}
puts "VIEW read mersing_exc_$name.spef: [llength $missing] unannotated drivers with loads,\
  $dangling without, $partial partially annotated"
if {[llength $missing] + $partial > 0 || [llength $missing] + $dangling != $unannotated} {
  puts "VIEW FAIL mersing_exc_$name.spef leaves drivers without parasitics"
  foreach pin [lrange $missing 0 9] { puts "VIEW   $pin" }
  exit 1
}

# ============================================================================
# Port timing
# ============================================================================
if {$corner ne "typ"} {
  write_port_slacks $views/work/flat_$corner.txt
  puts "VIEW flat worst setup slack [format %.3f [worst_slack -max]] ns,\
    hold [format %.3f [worst_slack -min]] ns"
}
puts "VIEW STEP DONE"
