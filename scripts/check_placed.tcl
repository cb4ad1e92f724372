# ============================================================================
# check_placed.tcl
# Constraints, macros and supply pins of the placed design
# ============================================================================

source [file join [file dirname [info script]] verdict.tcl]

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
  verdict placed_sdc "$sdc_name does not read" [list $message]
} else {
  verdict placed_sdc "constraints in $sdc_name that match nothing" $warnings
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
verdict placed_endpoints "unconstrained endpoints in $sdc_name ($loose scan pins not stitched yet)" $endpoints
verdict placed_clocks "registers without a clock in $sdc_name" [findings {0 0 0 1 0 0 0}]
verdict placed_loops "combinational loops" [findings {0 0 0 0 0 1 0}]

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
verdict placed_macros "illegal placement of [llength $macros] macros and the cells" $illegal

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
verdict placed_supply "supply pins not on the grid" $unconnected

finish "check_placed with $sdc_name"
