# ============================================================================
# macros.tcl
# SRAM placement, keep-outs and routing blockages
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ============================================================================
# Find the macros
# ============================================================================
# Each wrapper (gain_ram0, ref_ram1, ...) holds one macro, which is found by
# its master and by the wrapper name that its instance name starts with.
proc find_macro {master wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "^${wrapper}\[./\]" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

set gain_master    RM_IHPSG13_2P_256x32_c2_bm_bist
set capture_master RM_IHPSG13_1P_512x32_c2_bm_bist

foreach m {0 1 2 3} {
  set gain($m) [find_macro $gain_master gain_ram$m]
}
set capture [list \
  [find_macro $capture_master ref_ram0] \
  [find_macro $capture_master ref_ram1] \
  [find_macro $capture_master fb_ram0] \
  [find_macro $capture_master fb_ram1]]

set gain_width     [expr {[[$gain(0) getMaster] getWidth]  / double($dbu)}]
set gain_height    [expr {[[$gain(0) getMaster] getHeight] / double($dbu)}]
set capture_width  [expr {[[[lindex $capture 0] getMaster] getWidth] / double($dbu)}]

# ============================================================================
# Placement
# ============================================================================
# Signal pins lie along the macro's lower edge, so R0 faces them south and
# MX faces them north.
proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# The channel between the rows holds the predistorter and the update engine
# (regions.tcl). The gap between the two tables of the middle row is a
# passage for the register-to-register buses to the south band. About 660
# nets cross the row after placement, and a 160 um gap gave the global
# router about 400 vertical tracks, so the rest went round the row's ends.
# The gap is 300 um, and the rows end 50 um short of revision B's east core
# edge.
set gain_x0      240.0
set gain_gap     300.0
set gain_channel 500.0
set gain_x1      [expr {$gain_x0 + $gain_width + $gain_gap}]
set north_y      [expr {$core_uy - $gain_height}]
set middle_y     [expr {$north_y - $gain_channel - $gain_height}]

place_sram $gain(0) $gain_x0 $north_y  R0
place_sram $gain(1) $gain_x1 $north_y  R0
place_sram $gain(2) $gain_x0 $middle_y MX
place_sram $gain(3) $gain_x1 $middle_y MX

# Capture row: reference pair to the west, feedback pair to the east, with
# a wider gap between the pairs for the BIST bus from the south pins.
set capture_y [expr {$core_ly + 40.0}]
set x [expr {$core_lx + 10.0}]
foreach inst $capture gap {10.0 40.0 10.0 0.0} {
  place_sram $inst $x $capture_y MX
  set x [expr {$x + $capture_width + $gap}]
}

# ============================================================================
# Capture row passage
# ============================================================================
# The BIST bus climbs from the south pins through the gap between the
# reference and feedback pairs, so a placement blockage keeps that gap free
# for routing. The keep-out around each macro is cut from the rows by
# tapcell.tcl.
set passage_x1 [[[lindex $capture 1] getBBox] xMax]
set passage_x2 [[[lindex $capture 2] getBBox] xMin]
odb::dbBlockage_create $block $passage_x1 [$core yMin] $passage_x2 [[[lindex $capture 2] getBBox] yMax]

# ============================================================================
# Middle row passage
# ============================================================================
# The buses between the channel and the south band cross the middle row in
# the gap between its two tables. In r19 the placer filled that gap with
# about 3,000 cells, whose own wiring took its vertical tracks, so crossing
# nets detoured around the row's ends (up to 2.6 mm for a 310 um net). A
# placement blockage keeps the gap for routing. Repeaters sit at its mouths.
set passage_x1 [[$gain(2) getBBox] xMax]
set passage_x2 [[$gain(3) getBBox] xMin]
odb::dbBlockage_create $block $passage_x1 [[$gain(2) getBBox] yMin] $passage_x2 [[$gain(2) getBBox] yMax]

# ============================================================================
# Routing blockages
# ============================================================================
# The macros' own obstructions leave gaps on Metal2 to Metal4. Block Metal1
# to Metal4 over each macro for signals, so that only Metal5 crosses it,
# and leave a 1 um strip along the pin edge for access. Supply wiring may
# still reach the Metal4 supply pins.
set pin_strip [expr {round(1.0 * $dbu)}]

foreach inst [concat [lmap m {0 1 2 3} {set gain($m)}] $capture] {
  set box [$inst getBBox]
  set y1 [$box yMin]
  set y2 [$box yMax]
  if {[$inst getOrient] eq "R0"} {
    incr y1 $pin_strip
  } else {
    incr y2 -$pin_strip
  }
  foreach name {Metal1 Metal2 Metal3 Metal4} {
    set obstruction [odb::dbObstruction_create $block [$tech findLayer $name] \
      [$box xMin] $y1 [$box xMax] $y2]
    $obstruction setExceptPGNetsObstruction
  }
}

# ============================================================================
# Channel region
# ============================================================================
source [file join [file dirname [info script]] regions.tcl]
