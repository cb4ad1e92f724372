# ============================================================================
# diodes.tcl
# Antenna diodes at the SRAM pins
# ============================================================================

# This stage and settle.tcl are not part of the build (mk/eco.mk): with
# them both revisions broke their slew, capacitance and setup limits
# (runs/eco_r43.rst).
#
# check_antennas sees an SRAM input as its pin's gate area alone. The
# macro's own wire behind the pin takes up to 41% of the kit's ratio limit,
# so a long route to the pin can break the limit on the GDS while
# check_antennas passes it. Every SRAM input therefore gets a diode
# (sg13g2_antennanp) of its own at the first free site outside the macro's
# keep-out beside the pin, and every gate that an SRAM output drives gets
# one beside its cell, so that a diode joins each such gate's net near the
# gate, however the net is routed. No other cell moves or changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set ::clock_tree_built 1
source $::env(MERSING_SDC)

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set micron  [$block getDbUnitsPerMicron]
set diode   [$db findMaster sg13g2_antennanp]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set step_x  [expr {round(($halo_x + 2.0) * $micron)}]
set step_y  [expr {round(($halo_y + 2.0) * $micron)}]

proc fail {message} {
  utl::error FLW 990 $message
}

if {$diode eq "NULL"} { fail "no master sg13g2_antennanp" }

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of a pin's shapes
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [center $box]
}

# The incremental global router sees only changes made after it starts.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ============================================================================
# Diodes
# ============================================================================
set count  0
set added  {}
set nets   [dict create]
set record {}

proc add_diode {net x y what} {
  set inst [odb::dbInst_create $::block $::diode "eco_diode_$::count"]
  incr ::count
  set width  [$::diode getWidth]
  set height [$::diode getHeight]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  lappend ::added [list $inst $x $y]
  dict set ::nets [$net getName] $net
  lappend ::record "added [$inst getName] sg13g2_antennanp $what"
}

set macro_inputs 0
set output_loads 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set type [$iterm getIoType]
    if {$type eq "INPUT"} {
      # Outward from the macro edge nearest to the pin
      lassign [pin_center $iterm] px py
      set gaps [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] \
                     [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
      set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
      switch $side {
        0 { set x [expr {[$box xMin] - $step_x}]; set y $py }
        1 { set x [expr {[$box xMax] + $step_x}]; set y $py }
        2 { set x $px; set y [expr {[$box yMin] - $step_y}] }
        3 { set x $px; set y [expr {[$box yMax] + $step_y}] }
      }
      add_diode $net $x $y "[$macro getName]/[[$iterm getMTerm] getName]"
      incr macro_inputs
    } elseif {$type eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
        lassign [pin_center $load] x y
        add_diode $net $x $y "[$inst getName]/[[$load getMTerm] getName]"
        incr output_loads
      }
    }
  }
}
if {$macro_inputs == 0} { fail "no SRAM input found" }
utl::info FLW 998 "$macro_inputs diodes at SRAM inputs, $output_loads at gates that SRAM outputs drive, on [dict size $nets] nets"

# ============================================================================
# Legalization and routing
# ============================================================================
set diodes [dict create]
foreach entry $added { dict set diodes [[lindex $entry 0] getName] 1 }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $diodes [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Distance of each diode from the point it was meant for
set far 0
set worst 0
foreach entry $added {
  lassign $entry inst x y
  lassign [center [$inst getBBox]] cx cy
  set gap [expr {(abs($cx - $x) + abs($cy - $y)) / double($micron)}]
  if {$gap > $worst} { set worst $gap }
  if {$gap > 20.0} { incr far }
}
utl::info FLW 999 [format "diodes legalized: %d more than 20 um from their target, the farthest %.1f um" $far $worst]

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 986 "[llength $added] new cells, [dict size $nets] nets routed again"
set file [open $reports/$::env(ECO_OUTPUT)_cells.txt w]
foreach line $record { puts $file $line }
close $file

global_route -end_incremental
detailed_route -output_drc $reports/$::env(ECO_OUTPUT)_drc.rpt -verbose 1
for {set round 0} {$round < 3} {incr round} {
  set antennas [check_antennas]
  if {[string is integer -strict $antennas] && $antennas == 0} break
  repair_antennas
  detailed_route -output_drc $reports/$::env(ECO_OUTPUT)_drc.rpt -verbose 1
}
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect

# ============================================================================
# Result
# ============================================================================
write_db $results/$::env(ECO_OUTPUT).odb
write_sdc $results/$::env(ECO_OUTPUT).sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $results/$::env(ECO_OUTPUT)_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $results/$::env(ECO_OUTPUT)_fast.spef
