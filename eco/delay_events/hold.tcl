# ============================================================================
# hold.tcl
# Hold repair of the endpoints that miss hold after the last round
# ============================================================================

# The rounds repair hold only on the nets of new cells. A base path that
# ends on a new flip-flop's scan input can still miss hold after routing.
# This stage, from ECO_INPUT to ECO_OUTPUT, frees only the nets of the
# worst hold path to each endpoint with negative hold slack, inserts hold
# buffers there with the flow's hold margin, and routes the changed nets.
# With no such endpoint the database passes through unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set ::clock_tree_built 1
source $::env(MERSING_SDC)

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

read_spef -corner slow $results/$::env(ECO_INPUT)_slow.spef
read_spef -corner fast $results/$::env(ECO_INPUT)_fast.spef
source $::env(MERSING_SDC)

utl::info FLW 985 "slack before the hold repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ============================================================================
# Nets of the paths that miss hold
# ============================================================================
set free_nets [dict create]
set paths 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max 0] {
  incr paths
  foreach pin [[$path_end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set net [sta::sta_to_db_net $net]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set free_nets [$net getName] 1 }
  }
}
utl::info FLW 995 "$paths endpoints miss hold, [dict size $free_nets] nets free"

set changed {}
if {$paths > 0} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    $inst setDoNotTouch 1
  }
  foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && ![$net isSpecial]} { $net setDoNotTouch 1 }
  }
  # The endpoints' flip-flops take the buffers before their pins.
  dict for {name _} $free_nets {
    foreach iterm [[$block findNet $name] getITerms] { [$iterm getInst] setDoNotTouch 0 }
  }
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0
  foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
  foreach net [$block getNets] { $net setDoNotTouch 0 }

  # Only new cells are placed; every other cell is locked.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      utl::error FLW 990 "hold repair resized $name"
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  set nets [dict create]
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
if {$paths == 0} {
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

utl::info FLW 987 "slack after the hold repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
