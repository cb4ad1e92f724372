# ============================================================================
# check_placed.tcl
# Constraints, macros and supply pins of the placed design
# ============================================================================

set failures 0

proc fail {what items} {
  global failures
  incr failures
  puts "FAIL $what ([llength $items])"
  foreach item [lrange $items 0 19] { puts "  $item" }
  if {[llength $items] > 20} { puts "  ..." }
}

proc pass {what} { puts "PASS $what" }

# ============================================================================
# Design and constraints
# ============================================================================
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set sdc_name [file tail $::env(CHECK_SDC)]

# Every warning while the SDC is read is a name that matched nothing or an
# option that took no object, so any of them fails.
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set read_log [sta::redirect_string_end]
set warnings [lsearch -all -inline -regexp [split $read_log "\n"] {WARNING|Warning}]
if {$read_error} {
  fail "$sdc_name does not read" [list $message]
} elseif {[llength $warnings]} {
  fail "$sdc_name has constraints that match nothing" $warnings
} else {
  pass "$sdc_name matches every object it names"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================
# Scan inputs and enables are stitched in the next stage. Until then a scan
# pin that no net drives is no endpoint of any path and is only counted.
proc unstitched {name} {
  if {![regexp {/(SCD|SCE)$} $name]} { return 0 }
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  return [expr {[$iterm getNet] eq "NULL"}]
}

# An endpoint that check_timing lists can still be timed by set_max_delay
# from an unclocked input, such as the first stage of a reset synchronizer.
proc bounded {name} {
  foreach path [find_timing_paths -to [sta::find_pin $name] -path_delay max] {
    if {[$path slack] < 1e20} { return 1 }
  }
  return 0
}

proc findings {flags} {
  set names {}
  foreach finding [sta::check_timing_cmd {*}$flags] {
    lappend names {*}[lrange $finding 1 end]
  }
  return $names
}

set endpoints {}
set loose 0
foreach name [findings {0 0 0 0 1 0 0}] {
  if {[unstitched $name]} { incr loose; continue }
  if {[bounded $name]} continue
  lappend endpoints $name
}
if {[llength $endpoints]} {
  fail "unconstrained endpoints in $sdc_name" $endpoints
} else {
  pass "no unconstrained endpoint in $sdc_name ($loose scan pins not stitched yet)"
}

set unclocked [findings {0 0 0 1 0 0 0}]
if {[llength $unclocked]} {
  fail "registers without a clock in $sdc_name" $unclocked
} else {
  pass "every register has a clock in $sdc_name"
}

set loops [findings {0 0 0 0 0 1 0}]
if {[llength $loops]} {
  fail "combinational loops" $loops
} else {
  pass "no combinational loop"
}

# ============================================================================
# Macros
# ============================================================================
set die  [$block getDieArea]
set core [$block getCoreArea]
set grid [expr {[[[ord::get_db] getTech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc inside {box outer} {
  return [expr {[$box xMin] >= [$outer xMin] && [$box yMin] >= [$outer yMin] &&
                [$box xMax] <= [$outer xMax] && [$box yMax] <= [$outer yMax]}]
}

set illegal {}
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![inside $box $core]} {
    lappend illegal "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name at $x $y is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend illegal "check_placement: $message"
}
if {[llength $macros] != 8} {
  lappend illegal "[llength $macros] macros in the design, not 8"
}
if {[llength $illegal]} {
  fail "illegal placement" $illegal
} else {
  pass "[llength $macros] macros inside the core, on grid, without overlap; placement legal"
}

# ============================================================================
# Supply pins
# ============================================================================
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend unconnected "$net grid: $message"
  }
}
if {[llength $unconnected]} {
  fail "supply pins not on the grid" $unconnected
} else {
  pass "every supply pin is on VDD or VSS and both grids are connected"
}

puts "$failures failed checks in check_placed with $sdc_name"
exit [expr {$failures > 0}]
