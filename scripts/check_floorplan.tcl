# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] verdict.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set die  [$block getDieArea]
set core [$block getCoreArea]

# ============================================================================
# Targets
# ============================================================================
# Revision B is revision A less a strip of 10% of A's width on the east.
set utilization_max 0.55
set strip_share     0.10
set gain_clearance  40.0
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y

if {$::env(REVISION) eq "B"} {
  set width_a [expr {[um [$die xMax]] / (1.0 - $strip_share)}]
} else {
  set width_a [um [$die xMax]]
}
set strip_x        [expr {(1.0 - $strip_share) * $width_a}]
set core_east_b    [expr {$strip_x - ([um [$die xMax]] - [um [$core xMax]])}]

# ============================================================================
# Instances
# ============================================================================
set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

proc macro_named {macros wrapper} {
  foreach inst $macros {
    if {[regexp "^${wrapper}\[./\]" [$inst getName]]} { return $inst }
  }
  return ""
}

# ============================================================================
# Utilization
# ============================================================================
set cell_area  0.0
set macro_area 0.0
foreach inst $cells  { set cell_area  [expr {$cell_area  + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}] }
foreach inst $macros { set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}] }
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

puts [format "placed cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2" \
  [llength $cells] $cell_area $macro_area $core_area]
verdict floorplan_utilization [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_max}]] \
  [expr {$utilization > $utilization_max ? [list [format "%.1f%%" [expr {100 * $utilization}]]] : {}}]

# ============================================================================
# Macro rows and orientation
# ============================================================================
set problems {}
set rows {
  gain_ram0 R0 north
  gain_ram1 R0 north
  gain_ram2 MX middle
  gain_ram3 MX middle
  ref_ram0  MX south
  ref_ram1  MX south
  fb_ram0   MX south
  fb_ram1   MX south
}
foreach {wrapper orient row} $rows {
  set inst [macro_named $macros $wrapper]
  if {$inst eq ""} { lappend problems "$wrapper has no macro"; continue }
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    lappend problems "$wrapper is [$inst getOrient], not $orient"
  }
  if {$row eq "north" && [$box yMax] != [$core yMax]} {
    lappend problems "$wrapper is not flush with the north core edge"
  }
  if {$row eq "south" && abs([um [expr {[$box yMin] - [$core yMin]}]] - 40.0) > 5.0} {
    lappend problems "$wrapper is not about 40 um above the south core edge"
  }
  if {[string match gain* $wrapper] && [um [$box xMax]] > $core_east_b - $gain_clearance} {
    lappend problems "$wrapper ends within $gain_clearance um of revision B's east core edge"
  }
  if {[um [$box xMax]] > $core_east_b} {
    lappend problems "$wrapper lies in the east strip"
  }
}
verdict floorplan_macros "macros off their rows, orientation or east clearance" $problems

# ============================================================================
# Keep-outs and routing blockages
# ============================================================================
set problems {}
set margin_x [expr {round($keepout_x * $dbu)}]
set margin_y [expr {round($keepout_y * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $margin_x}]
  set y1 [expr {[$box yMin] - $margin_y}]
  set x2 [expr {[$box xMax] + $margin_x}]
  set y2 [expr {[$box yMax] + $margin_y}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      lappend problems "[$inst getName] inside the keep-out of [$macro getName]"
    }
  }

  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    set covered 0.0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[[$shape getTechLayer] getName] ne $layer} continue
      set dx [expr {min([$shape xMax], [$box xMax]) - max([$shape xMin], [$box xMin])}]
      set dy [expr {min([$shape yMax], [$box yMax]) - max([$shape yMin], [$box yMin])}]
      if {$dx > 0 && $dy > 0} { set covered [expr {$covered + double($dx) * $dy}] }
    }
    if {$covered < 0.98 * [$box getDX] * [$box getDY]} {
      lappend problems "$layer is open for signals over [$macro getName]"
    }
  }
}
verdict floorplan_keepouts "cells in the $keepout_x um macro keep-outs, or Metal1 to Metal4 open over a macro" $problems

# ============================================================================
# Pin sides
# ============================================================================
proc edge_of {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

set sides {
  sym_*      west
  s_axi_*    west
  dac_*      east
  fb_*       east
  clk        north
  clk_axi    north
  rst_n      north
  rst_axi_n  north
  scan_*     north
  test_mode  north
  bist_*     south
}
set gain_west [$die xMax]
foreach inst $macros {
  if {[string match gain* [$inst getName]]} {
    set gain_west [expr {min($gain_west, [[$inst getBBox] xMin])}]
  }
}

set problems {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set want $side; break }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} { lappend problems "$name has no pin"; continue }
  set box  [lindex [[lindex $pins 0] getBoxes] 0]
  set side [edge_of $box $die]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  incr checked
  if {$want eq ""} {
    lappend problems "$name has no side in the plan"
  } elseif {$side ne $want} {
    lappend problems "$name is on the $side edge, not $want"
  }
  if {$side ne "east" && [um [$box xMax]] > $strip_x} {
    lappend problems "$name lies in the east strip"
  }
  if {$side eq "north" && [$box xMax] > $gain_west} {
    lappend problems "$name is not west of the gain tables"
  }
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    lappend problems "$name is on $layer"
  }
}
verdict floorplan_pins "of $checked pins, off their planned edge or in the east strip" $problems

# ============================================================================
# Routing and supply layers
# ============================================================================
set problems {}
if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  lappend problems "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
foreach net {VDD VSS} {
  set net [$block findNet $net]
  if {$net eq "NULL"} { lappend problems "no supply net"; continue }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend problems "[$net getName] has wiring on TopMetal2"
        break
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend problems "[$net getName] has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
verdict floorplan_layers "signals outside Metal2 to Metal5, supply pins off TopMetal1, wiring on TopMetal2" $problems

# ============================================================================
# Scan flip-flops and clock gates
# ============================================================================
set plain {}
set scan  {}
set gates 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan $inst
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  } elseif {$master eq "sg13g2_slgcp_1"} {
    incr gates
  }
}
verdict scan_flops "plain flip-flops beside [llength $scan] scan flip-flops" $plain
verdict clock_gates "unit clock gates (sg13g2_slgcp_1) other than the 8 planned" \
  [expr {$gates == 8 ? {} : [list "$gates clock gates"]}]

# ============================================================================
# Scan chains
# ============================================================================
# Each chain is followed from scan_in[k] through SCD and Q, across any
# buffers that repair added, to scan_out[k]. Chains 0 to 6 must hold clk
# flip-flops only, chain 7 clk_axi flip-flops only and under half the
# shortest clk chain. No chain may end on a synchronizer's first stage, and
# a first stage must feed only its second stage.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]}]
}

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[is_buffer $driver] || [string match sg13g2_inv* $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# The next scan flip-flop or the output port that a net reaches in the chain.
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Names from the database escape their brackets, which are dropped here.
proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }

proc first_stage {inst} {
  set name [plain_name $inst]
  if {![string match u_clk_rst.* $name]} { return 0 }
  return [expr {[string match {*.stage1$*} $name] || [string match {*_seen\[0\]$*} $name]}]
}

# The instance that drives a flip-flop's D pin, through buffers.
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_buffer $driver]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set problems {}
set lengths  {}
set on_chain 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} { lappend problems "no port scan_in\[$chain\]"; continue }
  set want  [expr {$chain == 7 ? "clk_axi" : "clk"}]
  set net   [$bterm getNet]
  set count 0
  set last  ""
  while 1 {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      lappend problems "chain $chain breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}] ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends at $item" }
      if {$last ne "" && [first_stage $last]} {
        lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
      }
      break
    }
    if {$last ne "" && [first_stage $last] && [data_source $item] ne $last} {
      lappend problems "[$last getName] feeds [$item getName], not its second stage"
    }
    set clock [clock_port $item]
    if {$clock ne $want} {
      lappend problems "chain $chain holds [$item getName] on '$clock'"
    }
    incr count
    if {$count > [llength $scan]} { lappend problems "chain $chain loops"; break }
    set last $item
    set net  [[$item findITerm Q] getNet]
  }
  lappend lengths $count
  incr on_chain $count
}
if {$on_chain != [llength $scan]} {
  lappend problems "$on_chain of [llength $scan] scan flip-flops are on a chain"
}
set clk_lengths [lrange $lengths 0 6]
if {[llength $lengths] == 8} {
  set shortest [tcl::mathfunc::min {*}$clk_lengths]
  set longest  [tcl::mathfunc::max {*}$clk_lengths]
  if {$longest - $shortest > 8} { lappend problems "clk chains range from $shortest to $longest" }
  if {2 * [lindex $lengths 7] >= $shortest} {
    lappend problems "clk_axi chain of [lindex $lengths 7] is not under half of $shortest"
  }
}
verdict scan_chains "chain faults, lengths [join $lengths { }]" $problems

finish check_floorplan
