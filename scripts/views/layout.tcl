# ============================================================================
# layout.tcl
# Abstract LEF and pin table of the final database
# ============================================================================

set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_RESULTS)/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

# ============================================================================
# Abstract LEF
# ============================================================================
# Occupied layers are covered whole, so the chip routes over the block on
# TopMetal2 only.
# The netlist keeps the antenna diodes, which the SPEF of the extract step
# holds as loads. Only cells without a signal pin (fill and taps) are left
# out, where the flow's own netlist also leaves out the diodes.
set pinless {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} { set signal 1; break }
    }
    if {!$signal} { lappend pinless [$master getName] }
  }
}
write_verilog -remove_cells $pinless $views/mersing_exc.v
puts "VIEW wrote mersing_exc.v, [expr {[file size $views/mersing_exc.v] / 1024}] kB, [llength $pinless] cell types left out"

write_abstract_lef -bloat_occupied_layers $views/mersing_exc.lef
puts "VIEW wrote mersing_exc.lef, [expr {[file size $views/mersing_exc.lef] / 1024}] kB"

# ============================================================================
# Pin table
# ============================================================================
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    puts "VIEW FAIL pin [$bterm getName] has [llength $boxes] shapes, not one"
    incr failures
    continue
  }
  set box [lindex $boxes 0]
  set edge ""
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  if {[$box yMax] == [$die yMax]} { set edge north }
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {$edge eq ""} {
    puts "VIEW FAIL pin [$bterm getName] lies on no edge of the die"
    incr failures
  }
  lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
    [[$box getTechLayer] getName] \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

set file [open $views/mersing_exc_pins.csv w]
puts $file "name,direction,edge,layer,x_um,y_um"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $file [join $row ,]
}
close $file
puts "VIEW wrote mersing_exc_pins.csv, [llength $rows] signal pins"
foreach edge {west east north south} {
  puts "VIEW   $edge [llength [lsearch -all -index 2 $rows $edge]]"
}

# ============================================================================
# Libraries for the timing sessions
# ============================================================================
# OpenSTA sessions run outside the flow's make, so they read the flow's
# library lists from here. Typical is the slow list at the kit's typical
# corner.
set file [open $views/work/libraries.tcl w]
puts $file [list set libraries(slow) $::env(SLOW_LIB_FILES)]
puts $file [list set libraries(fast) $::env(FAST_LIB_FILES)]
set typical [string map {slow_1p08V_125C typ_1p20V_25C} $::env(SLOW_LIB_FILES)]
foreach lib $typical {
  if {![file exists $lib]} {
    puts "VIEW FAIL no typical library $lib"
    incr failures
  }
}
puts $file [list set libraries(typ) $typical]
close $file

if {$failures} { exit 1 }
puts "VIEW STEP DONE"
