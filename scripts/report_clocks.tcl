# ============================================================================
# report_clocks.tcl
# Insertion delay, skew and utilization of the built design
# ============================================================================

# One corner is loaded per run (CORNER), so that no latency mixes corners.
# Latencies are read at every register and macro clock pin with the clocks
# propagated, on the parasitics in CHECK_SPEF, or estimated from placement
# where none is given. CHECK_SDC lists the constraint files in the order
# they are read. The SPEF is read again after them, because a load set by
# the constraints is timed wrongly until it is.
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(CHECK_DB)
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
  if {![file readable $spef]} {
    puts "FAIL parasitics $spef not found"
    exit 1
  }
  read_spef $spef
}
set ::clock_tree_built 1
foreach file $::env(CHECK_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "Constraints [join [lmap file $::env(CHECK_SDC) {file tail $file}] {, }]"

set block [ord::get_db_block]
proc um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# ============================================================================
# Utilization
# ============================================================================
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master]}]
  } elseif {![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + [um2 $master]}]
    incr cells
  }
}
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "Corner %s, parasitics %s" $corner $parasitics]
puts [format "Utilization %.1f%% (%d cells of %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cells $cell_area $macro_area $core_area]

# ============================================================================
# Insertion delay and skew
# ============================================================================
set failures 0
foreach clock {clk clk_axi} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend sinks [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  if {![llength $sinks]} {
    puts "FAIL no clock pins found on $clock"
    incr failures
    continue
  }
  # Insertion and skew are read on the late arrivals alone, so that the
  # derates do not widen the skew.
  set late  [lmap sink $sinks {lindex $sink 1}]
  set mean  [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set order [lsort -real -index 1 $sinks]
  set least [lindex $order 0 1]
  set most  [lindex $order end 1]
  puts [format "%-8s sinks %5d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
    $clock [llength $sinks] $least $mean $most [expr {$most - $least}]]
  puts [format "         earliest %s, latest %s" [lindex $order 0 0] [lindex $order end 0]]
}

# ============================================================================
# Clock gates
# ============================================================================
set gates [get_pins u_clk_rst.u_gate_*.u_cell/CLK]
if {[llength $gates] != 8} {
  puts "FAIL [llength $gates] unit clock gates found"
  incr failures
}
foreach pin $gates {
  puts [format "gate     %-36s clock arrival %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# ============================================================================
# Paths between the clocks
# ============================================================================
# Register paths from one clock to the other, as the chip sees none of them
# in the timing models. A clk_axi edge that reaches its pin later than the
# clk edge takes the lag from the hold slack of clk to clk_axi and from the
# setup slack of clk_axi to clk, and a lead takes it from the other two.
# With the edges coinciding at the pins, every one of the four must be met.
proc worst_between {from to check} {
  set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] \
    -to [all_registers -clock $to -data_pins] -path_delay $check -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

foreach {from to} {clk clk_axi clk_axi clk} {
  foreach check {max min} name {setup hold} {
    set worst [worst_between $from $to $check]
    if {![llength $worst]} {
      puts "FAIL no $name path from $from to $to"
      incr failures
      continue
    }
    set slack($from,$to,$name) [lindex $worst 0]
    puts [format "between  %-7s to %-7s %-5s worst slack %7.3f ns at %s" $from $to $name {*}$worst]
    if {[lindex $worst 0] < 0.0} {
      puts [format "FAIL %s from %s to %s missed by %.3f ns at coinciding edges" $name $from $to [lindex $worst 0]]
      incr failures
    }
  }
}
if {[array size slack] == 4} {
  set lag  [expr {min($slack(clk,clk_axi,hold), $slack(clk_axi,clk,setup))}]
  set lead [expr {min($slack(clk,clk_axi,setup), $slack(clk_axi,clk,hold))}]
  puts [format "pins     clk_axi may lag clk by %.3f ns and lead it by %.3f ns" $lag $lead]
}

if {$failures} {
  puts "CLOCKS FAIL $corner"
} else {
  puts "CLOCKS PASS $corner"
}

if {$failures} { exit 1 }
