# ============================================================================
# drive.tcl
# Buffers for driver pins over their capacitance limit
# ============================================================================

# The rounds repair design rules on estimated wire loads, so a routed net
# can still load its driver beyond the Liberty limit. This stage, from
# ECO_INPUT to ECO_OUTPUT, puts a buffer beside each such driver and moves
# the loads more than FAR_UM from the driver onto it, so that the long wire
# hangs on the buffer. Every other cell stays where it is. With no such pin
# the database passes through unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set ::clock_tree_built 1
source $::env(MERSING_SDC)

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set dbu     [$block getDbUnitsPerMicron]
set far_um  50
set buffer  sg13g2_buf_4

read_spef -corner slow $results/$::env(ECO_INPUT)_slow.spef
read_spef -corner fast $results/$::env(ECO_INPUT)_fast.spef
source $::env(MERSING_SDC)

utl::info FLW 985 "slack before the drive repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ============================================================================
# Driver pins over the limit
# ============================================================================
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set text [sta::redirect_string_end]
puts $text

set pins {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
    if {$pin ni $pins} { lappend pins $pin }
  }
}
utl::info FLW 994 "[llength $pins] driver pins over their capacitance limit"

set changed {}
if {[llength $pins]} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  set master [[ord::get_db] findMaster $buffer]
  set nets [dict create]
  set index 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin [get_pins [string map {\[ \\\[ \] \\\]} $pin]]]
    if {$iterm eq "NULL"} { utl::error FLW 993 "no pin $pin in the database" }
    set driver [$iterm getInst]
    set net    [$iterm getNet]
    lassign [$driver getLocation] x y

    set moved {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [[$load getInst] getLocation] lx ly
      if {(abs($lx - $x) + abs($ly - $y)) > $far_um * $dbu} { lappend moved $load }
    }
    if {![llength $moved]} {
      utl::error FLW 993 "$pin is over its limit with every load within $far_um um"
    }

    set name eco_drive_$index
    set inst [odb::dbInst_create $block $master $name]
    set out  [odb::dbNet_create $block ${name}_X]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    foreach load $moved {
      $load disconnect
      $load connect $out
    }
    utl::info FLW 992 "$name beside [$driver getName] drives [llength $moved] loads more than $far_um um away"
    lappend changed $inst
    dict set nets [$net getName] $net
    dict set nets [$out getName] $out
    incr index
  }

  # Only new cells are placed; every other cell is locked.
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 986 "[llength $changed] new cells, [dict size $nets] nets routed again"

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
}
set file [open $reports/$::env(ECO_OUTPUT)_cells.txt w]
foreach inst $changed { puts $file "added [$inst getName] [[$inst getMaster] getName]" }
close $file

# ============================================================================
# Result
# ============================================================================
write_db $results/$::env(ECO_OUTPUT).odb
write_sdc $results/$::env(ECO_OUTPUT).sdc
if {![llength $pins]} {
  file copy -force $results/$::env(ECO_INPUT)_slow.spef $results/$::env(ECO_OUTPUT)_slow.spef
  file copy -force $results/$::env(ECO_INPUT)_fast.spef $results/$::env(ECO_OUTPUT)_fast.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $results/$::env(ECO_OUTPUT)_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $results/$::env(ECO_OUTPUT)_fast.spef
  read_spef -corner slow $results/$::env(ECO_OUTPUT)_slow.spef
  read_spef -corner fast $results/$::env(ECO_OUTPUT)_fast.spef
  source $::env(MERSING_SDC)
}

utl::info FLW 987 "slack after the drive repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_capacitance -violators
