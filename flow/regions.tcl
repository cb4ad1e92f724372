# ============================================================================
# regions.tcl
# Placement regions of the channel and capture units
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Units and their fan-in cones
# ============================================================================
# The predistorter, the update engine and the output buffer read and write
# the gain tables, whose pin edges face the channel between the two gain
# rows. The capture unit reads and writes the capture row. Registers are
# found by name. A combinational cell joins a unit's region when every
# register, macro pin and port that it feeds belongs to that region's
# units, so the read-modify-write loop and the adder tree stay whole in the
# channel. Port A of each gain table counts to the predistorter and port B
# to the update engine.
set channel_units {u_lms u_dpd u_dac_out bist_gain_read}

# The BIST read registers take the macro's read data with its full access
# time behind them, so each belongs with the row that it reads, as the
# interface's BIST port section states. In r19 the placer drew the gain
# tables' registers to the south pins, 500 um from their tables.
proc unit_of {name} {
  if {[regexp {^u_bist_if\.read_word\\?\[(\d+)\\?\]} $name -> word]} {
    return [expr {$word < 4 ? "bist_gain_read" : "bist_capture_read"}]
  }
  return [lindex [split $name .] 0]
}

proc is_register {master} {
  return [regexp {^sg13g2_(s?dfrbp|sdfbbp|dllr|dlh|slgcp)} [$master getName]]
}

proc endpoint_unit {inst pin} {
  if {[[$inst getMaster] isBlock]} {
    if {![string match gain_ram* [$inst getName]]} { return u_capture }
    if {[string match A_* $pin]} { return u_dpd }
    if {[string match B_* $pin]} { return u_lms }
    return bist_if
  }
  return [unit_of [$inst getName]]
}

# Each combinational cell collects the units of the registers and macro
# pins that it reaches, walking back from every register and macro input.
# Output ports count as a unit of their own.
array set ::reaches {}
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_register $master] && ![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend queue [list $net [endpoint_unit $inst [[$iterm getMTerm] getName]]]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  lappend queue [list $net port]
}

while {[llength $queue] > 0} {
  set next {}
  foreach item $queue {
    lassign $item net unit
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst   [$driver getInst]
      set master [$inst getMaster]
      if {[is_register $master] || [$master isBlock]} continue
      set name [$inst getName]
      if {[info exists ::reaches($name)] && [lsearch -exact $::reaches($name) $unit] >= 0} continue
      lappend ::reaches($name) $unit
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set in_net [$input getNet]
        if {$in_net eq "NULL" || [$in_net getSigType] ne "SIGNAL"} continue
        lappend next [list $in_net $unit]
      }
    }
  }
  set queue $next
}

# Combinational cells whose fan-out lies only in the given units.
proc cone_members {units} {
  set members {}
  foreach name [array names ::reaches] {
    set outside 0
    foreach unit $::reaches($name) {
      if {[lsearch -exact $units $unit] < 0} { set outside 1; break }
    }
    if {!$outside} { lappend members $name }
  }
  return $members
}

# The read-back multiplexer picks one of the eight read registers for
# bist_dout. Its cells that select among the gain tables' words alone stay
# with those registers in the channel. They are found by walking forward
# from the read registers. Synthesis gives them three outputs a bit into
# the last stage, so 128 read-back nets still cross the middle row (r21).
array set ::fed_by {}
set queue {}
foreach inst [$block getInsts] {
  set unit [unit_of [$inst getName]]
  if {$unit ni {bist_gain_read bist_capture_read} || ![is_register [$inst getMaster]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend queue [list [$iterm getNet] $unit]
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach item $queue {
    lassign $item net unit
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst   [$load getInst]
      set master [$inst getMaster]
      if {[is_register $master] || [$master isBlock]} continue
      set name [$inst getName]
      if {[info exists ::fed_by($name)] && $unit in $::fed_by($name)} continue
      lappend ::fed_by($name) $unit
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] $unit]
        }
      }
    }
  }
  set queue $next
}

proc gain_read_mux {} {
  set members {}
  foreach name [array names ::fed_by] {
    if {$::fed_by($name) ne "bist_gain_read"} continue
    if {![info exists ::reaches($name)] || $::reaches($name) ne "u_bist_if"} continue
    lappend members $name
  }
  return $members
}

# ============================================================================
# Regions
# ============================================================================
# A region's members are the registers of its units and the combinational
# cells that feed nothing else. Regions steer global placement only and are
# released before legalization (release_regions.tcl), so repair and clock
# buffers are placed freely.
proc unit_region {name units x1 y1 x2 y2 {extra {}}} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set registers 0
  set gates     0
  foreach inst [$block getInsts] {
    if {[is_register [$inst getMaster]] && [lsearch -exact $units [unit_of [$inst getName]]] >= 0} {
      $group addInst $inst
      incr registers
    }
  }
  foreach inst_name [concat [cone_members $units] $extra] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master]} continue
    $group addInst $inst
    incr gates
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 952 [format "region %s (%.1f x %.1f um): %d registers and %d combinational cells of %s" \
    $name [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] $registers $gates [join $units {, }]]
}

set core [$block getCoreArea]
set halo [expr {round(10.0 * $dbu)}]

# Channel: between the north row's pin edge and the middle row's pin edge,
# over the core's width.
set north_low  [$core yMax]
set middle_top [$core yMin]
set capture_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![string match gain_ram* [$inst getName]]} {
    set capture_top [expr {max($capture_top, [$box yMax])}]
  } elseif {[$inst getOrient] eq "R0"} {
    set north_low [expr {min($north_low, [$box yMin])}]
  } else {
    set middle_top [expr {max($middle_top, [$box yMax])}]
  }
}
if {$middle_top >= $north_low} {
  utl::error FLW 951 "no channel between the gain rows"
}
unit_region channel $channel_units \
  [$core xMin] [expr {$middle_top + $halo}] [$core xMax] [expr {$north_low - $halo}] \
  [gain_read_mux]

# Capture band: a strip along the capture row's pin edge. The capture read
# data has the macro's 6.6 ns access and a late macro clock behind it, so
# its registers must sit at the row, and the walk samples then cross to the
# channel register to register.
set capture_band [expr {round(80.0 * $dbu)}]
unit_region capture {u_capture bist_capture_read} \
  [$core xMin] [expr {$capture_top + $halo}] [$core xMax] [expr {$capture_top + $halo + $capture_band}]
