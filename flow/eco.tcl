# ============================================================================
# eco.tcl
# Repair on the routed database with extracted parasitics
# ============================================================================

# Global-route estimates miss the detours that long nets take around the
# macro rows, so the routed design is repaired against its own extracted
# parasitics, from ECO_INPUT to ECO_OUTPUT. Only new and resized cells move,
# and only nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(MERSING_SDC)

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# ============================================================================
# Parasitics of the routed design
# ============================================================================
# eco_extract.tcl wrote them in a session of its own, scaled for each
# corner as sign-off reads them. A net that the repair changes loses its
# extracted parasitics and is taken as a wire of no length (EST-0027). A
# placement estimate made before the SPEF is read would cover such nets,
# but the second round then stopped in the drive repair with EST-0104
# (inconsistent parasitics state, r25), so the repair keeps a setup margin
# instead.
read_spef -corner slow $results/$::env(ECO_INPUT)_slow.spef
read_spef -corner fast $results/$::env(ECO_INPUT)_fast.spef
source $::env(MERSING_SDC)

utl::info FLW 952 "slack before the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ============================================================================
# Repair
# ============================================================================
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] drive_repair.tcl]

# The routed clock nets move the gated trees apart again, so the unit gates
# are balanced once more on the extracted parasitics.
source [file join [file dirname [info script]] gate_balance.tcl]
source $::env(MERSING_SDC)
source [file join [file dirname [info script]] always_on_balance.tcl]

# Long wires are buffered by length as well as by slew and capacitance,
# because setup repair on the routed design only resizes (RSZ-0075), and
# the wires across the die would otherwise stay unbuffered (r19, first
# round: -5.9 ns on the clear register's net, 48 loads across the die).
# 400 um of buffered Metal3 to Metal5 takes about 0.27 ns at the slow
# corner (the specification, section 12.2).
#
# The repair sees the nets that it changes without wires (EST-0027) and
# picks the weakest buffer for them, which then drives a routed crossing
# net (r23 first round: sg13g2_buf_1 at 0.43 pF and 2.7 ns). Buffers and
# inverters below drive strength 4 are left out until hold repair, and so
# are the delay cells, which it took as fan-out buffers once the weak
# buffers were out (r23 second round: two sg13g2_dlygate4sd3_1 in series,
# 2.9 ns).
set weak_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2
                sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $weak_cells
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 400

# The core reset reaches about 5,000 RESET_B pins through a tree that
# placement buffered for fanout with sg13g2_buf_1 and buf_2, and the length
# buffers above add more in series. Setup repair leaves recovery paths
# alone, so every such stage on a recovery path within 0.1 ns is raised to
# sg13g2_buf_4 (r19: -0.52 ns through twelve sg13g2_buf_1 stages).
set reset_stages [dict create]
foreach end [find_timing_paths -path_group asynchronous -path_delay max -slack_max 0.1 \
               -group_path_count 5000 -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    if {[regexp {^sg13g2_buf_[12]$} [get_property $inst ref_name]]} {
      dict set reset_stages [get_full_name $inst] 1
    }
  }
}
foreach name [dict keys $reset_stages] {
  replace_cell $name sg13g2_buf_4
}
utl::info FLW 954 "[dict size $reset_stages] reset tree stages raised to sg13g2_buf_4"

# ============================================================================
# Hold delay cells on setup paths
# ============================================================================
# Hold repair before routing put sg13g2_dlygate4sd3_1 cells on the shared
# segments of the read-modify-write adders, and the routed wires then took
# the setup slack that was left (r26: -0.046 ns into gain_ram1 B_DIN[4]
# through six of them, each with 0.35 to 0.64 ns of hold slack at the fast
# corner). Each delay cell on the data part of a path within the setup
# margin is stepped down to a shorter delay cell in place, as long as the
# hold slack through it stays at twice the hold margin. The margin is twice
# the flow's, for the changed nets that the repair sees without wires (r23
# third round: -0.052 ns left with 0.05 ns).
set setup_margin [expr {2 * $::env(SETUP_SLACK_MARGIN)}]
set hold_floor   [expr {2 * $::env(HOLD_SLACK_MARGIN)}]
set delay_order  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
set delay_cells  [dict create]
foreach end [find_timing_paths -path_delay max -slack_max $setup_margin \
               -group_path_count 1000 -endpoint_path_count 1] {
  # The path's pins run from the endpoint back through the startpoint into
  # the clock tree, whose delay cells stay.
  set pins  [[$end path] pins]
  set names [lmap pin $pins {get_full_name $pin}]
  set start [lsearch -exact $names [get_full_name [get_property $end startpoint]]]
  if {$start < 0 || [lsearch -exact $names [get_full_name [get_property $end endpoint]]] != 0} {
    utl::error FLW 968 "path to [get_full_name [get_property $end endpoint]] does not run from its endpoint to its startpoint"
  }
  foreach pin [lrange $pins 0 $start] {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {[lsearch -exact $delay_order [get_property $inst ref_name]] >= 0} {
      dict set delay_cells [get_full_name $inst] 1
    }
  }
}

set steps 0
foreach name [dict keys $delay_cells] {
  set output [get_pins $name/X]
  set cell [get_property [get_cells $name] ref_name]
  foreach shorter [lrange $delay_order [expr {[lsearch -exact $delay_order $cell] + 1}] end] {
    replace_cell $name $shorter
    if {[get_property $output slack_min] < $hold_floor} {
      replace_cell $name $cell
      break
    }
    set cell $shorter
    incr steps
  }
}
utl::info FLW 959 "[dict size $delay_cells] delay cells on setup paths within $setup_margin ns, $steps steps down"

# After the swaps the timer's worst slack went stale (-3.742 ns with no
# path below zero, in a probe on r26's database), so timing is updated in
# full before the repair reads it.
sta::find_timing -full_update

# ============================================================================
# Setup and hold
# ============================================================================
# Setup repair sees the changed nets without wires, so it would remove the
# drive buffers above as free. Buffer removal is skipped.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -skip_buffer_removal
source [file join [file dirname [info script]] buffer_chains.tcl]
if {[remove_buffer_chains $before]} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -skip_buffer_removal
  remove_buffer_chains $before
}
unset_dont_use $weak_cells

# Hold repair at the memory data inputs put delay cells on the long
# read-modify-write paths as well, down to zero setup slack, which the
# rerouted wires then took (r24: -0.051 ns into gain_ram2 B_DIN[1] through
# six sg13g2_dlygate4sd3_1). It keeps the setup margin instead.
repair_timing -hold -hold_margin 0.05 -setup_margin $setup_margin

# ============================================================================
# Legalization of the changed cells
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
utl::info FLW 950 "[llength $changed] new or resized cells"

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net on a changed cell are routed again.
set nets {}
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
utl::info FLW 951 "[dict size $nets] nets routed again"

global_route -end_incremental
detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rules again, so diodes and
# routing are repeated up to three times.
for {set round 0} {$round < 3} {incr round} {
  set antennas [check_antennas]
  if {[string is integer -strict $antennas] && $antennas == 0} break
  repair_antennas
  detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1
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
write_spef $results/$::env(ECO_OUTPUT).spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $results/$::env(ECO_OUTPUT)_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $results/$::env(ECO_OUTPUT)_fast.spef
read_spef -corner slow $results/$::env(ECO_OUTPUT)_slow.spef
read_spef -corner fast $results/$::env(ECO_OUTPUT)_fast.spef
source $::env(MERSING_SDC)

utl::info FLW 953 "slack after the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
utl::info FLW 958 "[llength [drive_repair_violators]] pins over a slew or capacitance limit"
