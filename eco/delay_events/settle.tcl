# ============================================================================
# settle.tcl
# Repair round after the antenna diodes
# ============================================================================

# This stage and diodes.tcl are not part of the build (mk/eco.mk): with
# them both revisions broke their slew, capacitance and setup limits
# (runs/eco_r43.rst).
#
# The diodes (diodes.tcl) lengthen the SRAM nets, and routing them again
# shifts the wires beside them. This round repairs the slew, capacitance and
# timing that this breaks, from ECO_INPUT to ECO_OUTPUT: the release 1.1
# base and the earlier rounds meet these limits, so the repairs act only
# where the diodes changed the nets. Base cells may be resized in place
# (resized.tcl); no base cell moves. Each diode then follows its pin to the
# pin's net, and every new gate that an SRAM output drives gets a diode of
# its own.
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

proc fail {message} {
  utl::error FLW 990 $message
}

read_spef -corner slow $results/$::env(ECO_INPUT)_slow.spef
read_spef -corner fast $results/$::env(ECO_INPUT)_fast.spef
source $::env(MERSING_SDC)

utl::info FLW 985 "slack before the round"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

# Setup takes twice the flow's margin, as in the rounds before, since the
# nets that a repair changes are seen without wires until the next
# extraction. Hold takes the flow's own margin: the diodes left hold met in
# revision A, and twice the margin would buffer some 250 endpoints beside
# the SRAMs.
set setup_margin [expr {2 * $::env(SETUP_SLACK_MARGIN)}]
set hold_margin  $::env(HOLD_SLACK_MARGIN)

# ============================================================================
# Diodes and their pins
# ============================================================================
# Each line of the diode stage's record names a diode and the pin it is for.
set owners [dict create]
set file [open $reports/$::env(ECO_INPUT)_cells.txt]
while {[gets $file line] >= 0} {
  # Names hold brackets and backslashes, so the line is split on blanks.
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 4 || [lindex $fields 0] ne "added"} { fail "unparsed line in $::env(ECO_INPUT)_cells.txt: $line" }
  set what [lindex $fields 3]
  set cut  [string last / $what]
  if {$cut < 1} { fail "no pin in line of $::env(ECO_INPUT)_cells.txt: $line" }
  dict set owners [lindex $fields 1] [list [string range $what 0 [expr {$cut - 1}]] [string range $what [expr {$cut + 1}] end]]
}
close $file
if {[dict size $owners] == 0} { fail "no diodes in $::env(ECO_INPUT)_cells.txt" }

# ============================================================================
# Base cells
# ============================================================================
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set base [dict create]
set file [open $results/eco_base_cells.txt]
while {[gets $file name] >= 0} { dict set base $name 1 }
close $file

set before [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[dict exists $base [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}

set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Design repair, setup and hold
# ============================================================================
set weak_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2
                sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $weak_cells
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use $weak_cells

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# ============================================================================
# Diodes after the repair
# ============================================================================
# A buffer that takes some loads of a net can leave a diode behind on the
# old net: each diode is moved to the net of its own pin.
set moved_nets [dict create]
set followed 0
dict for {name owner} $owners {
  lassign $owner iname pname
  set inst [$block findInst $name]
  set target [$block findInst $iname]
  if {$inst eq "NULL" || $target eq "NULL"} { fail "diode $name or its cell $iname is missing" }
  set pin [$target findITerm $pname]
  if {$pin eq "NULL"} { fail "no pin $pname on $iname" }
  set net [$pin getNet]
  set iterm [$inst findITerm A]
  set old [$iterm getNet]
  if {$net ne "NULL" && $old ne $net} {
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL"} { dict set moved_nets [$old getName] $old }
    dict set moved_nets [$net getName] $net
    incr followed
  }
}

# Every new gate that an SRAM output drives gets a diode beside it.
set count 0
foreach inst [$block getInsts] {
  if {[string match eco_diode_* [$inst getName]]} {
    regexp {eco_diode_([0-9]+)} [$inst getName] -> number
    if {$number >= $count} { set count [expr {$number + 1}] }
  }
}
set added {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $before [$inst getName]]} continue
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
      set box [$load getBBox]
      set new [odb::dbInst_create $block $diode "eco_diode_$count"]
      incr count
      $new setLocation [expr {([$box xMin] + [$box xMax] - [$diode getWidth]) / 2}] \
                       [expr {([$box yMin] + [$box yMax] - [$diode getHeight]) / 2}]
      $new setPlacementStatus PLACED
      [$new findITerm A] connect $net
      dict set moved_nets [$net getName] $net
      lappend added "[$new getName] [$inst getName]/[[$load getMTerm] getName]"
    }
  }
}
utl::info FLW 994 "$followed diodes moved to the net of their pin, [llength $added] new diodes at new gates that SRAM outputs drive"

# ============================================================================
# Legalization and routing
# ============================================================================
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
source [file join [file dirname [info script]] resized.tcl]
lassign [settle_resized $places] kept reverted
utl::info FLW 992 "[llength $kept] base cells resized in place, [llength $reverted] given their base cell again"
set changed [lmap inst $changed {
  if {[lsearch -exact $reverted [$inst getName]] >= 0} continue
  set inst
}]
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

set nets $moved_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 986 "[llength $changed] new or resized cells, [dict size $nets] nets routed again"
set file [open $reports/$::env(ECO_OUTPUT)_cells.txt w]
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    puts $file "resized $name [dict get $before $name] [[$inst getMaster] getName]"
  } else {
    puts $file "added $name [[$inst getMaster] getName]"
  }
}
foreach line $added { puts $file "diode $line" }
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
# The database is written before extraction, which drops the router's
# patches.
write_db $results/$::env(ECO_OUTPUT).odb
write_sdc $results/$::env(ECO_OUTPUT).sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $results/$::env(ECO_OUTPUT)_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $results/$::env(ECO_OUTPUT)_fast.spef
read_spef -corner slow $results/$::env(ECO_OUTPUT)_slow.spef
read_spef -corner fast $results/$::env(ECO_OUTPUT)_fast.spef
source $::env(MERSING_SDC)

utl::info FLW 987 "slack after the round"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators
