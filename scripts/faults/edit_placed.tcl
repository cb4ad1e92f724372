# ============================================================================
# edit_placed.tcl
# Plants one fault in the placed database
# ============================================================================

# openroad -exit edit_placed.tcl with FAULT set to one of the cases below.
# Deliberate test bug: each case breaks one target of the project's checks.
set db_file build/flow/results/ihp-sg13g2/mersing_exc/base/3_place.odb
read_db $db_file
set block [ord::get_db_block]

proc macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}.*" [$inst getName]]} { return $inst }
  }
  error "no macro in $wrapper"
}

proc first_cell {master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master [[$inst getMaster] getName]]} { return $inst }
  }
  error "no $master"
}

switch $::env(FAULT) {
  macro_overlap {
    set from [macro gain_ram0]
    set to   [macro gain_ram1]
    $to setPlacementStatus PLACED
    $to setLocation [expr {[lindex [$from getLocation] 0] + 1000}] [lindex [$from getLocation] 1]
    $to setPlacementStatus FIRM
  }
  supply_open {
    [[macro fb_ram1] findITerm VDDARRAY!] disconnect
  }
  macro_flipped {
    set inst [macro gain_ram0]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
  pin_in_strip {
    set bpin [lindex [[$block findBTerm scan_in\[0\]] getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [expr {[[$block getDieArea] xMax] - 20000}]
    set y [[$block getDieArea] yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {$x - 100}] [expr {$y - 1000}] [expr {$x + 100}] $y
  }
  keepout {
    set inst [first_cell sg13g2_nand2_1]
    set box  [[macro gain_ram2] getBBox]
    $inst setLocation [expr {[$box xMin] + 100000}] [expr {[$box yMax] + 2000}]
  }
  crowded {
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    for {set i 0} {$i < 30000} {incr i} {
      set inst [odb::dbInst_create $block $master planted_$i]
      $inst setLocation 20000 20000
      $inst setPlacementStatus PLACED
    }
  }
  plain_flop {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] planted_flop]
    $inst setLocation 20000 20000
    $inst setPlacementStatus PLACED
  }
  broken_chain {
    [[first_cell sg13g2_sdfrbpq_1] findITerm SCD] disconnect
  }
  lost_gate {
    odb::dbInst_destroy [first_cell sg13g2_slgcp_1]
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $db_file
