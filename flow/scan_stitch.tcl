# ============================================================================
# scan_stitch.tcl
# Scan chain assignment and stitching by location
# ============================================================================

# Runs after the first global placement, so each flip-flop has a location.
# Seven chains hold the clk flip-flops and chain 7 holds the clk_axi
# flip-flops alone, so no chain changes clock and none needs a lockup latch.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clk_chains 7
set axi_chain  7
set band_um    40.0

# ============================================================================
# Clock of each scan flip-flop
# ============================================================================
# The clock net is followed back through clock gates and buffers to its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set flops(clk)     {}
set flops(clk_axi) {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![info exists flops($port)]} {
    utl::error FLW 930 "scan flip-flop [$inst getName] is clocked from '$port', not clk or clk_axi"
  }
  lappend flops($port) $inst
}

# ============================================================================
# Order by location
# ============================================================================
# Flip-flops are ordered along horizontal bands, west to east in even bands
# and east to west in odd ones, so each chain covers a few adjacent bands.
proc serpentine {insts band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# ============================================================================
# Split into chains
# ============================================================================
set ordered [serpentine $flops(clk) $band_um]
set total   [llength $ordered]
set start   0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $clk_chains}]
  set chains($chain) [lrange $ordered $start [expr {$end - 1}]]
  set start $end
}
set chains($axi_chain) [serpentine $flops(clk_axi) $band_um]

# ============================================================================
# Synchronizer first stages
# ============================================================================
# A first stage is moved to sit just ahead of its second stage, so its output
# reaches nothing but the second stage, and no chain ends on it.
# The first stages are the reset synchronizers' first flip-flops and the
# first copy of the host reset on clk, all in u_clk_rst. The second stage is
# the flip-flop that the first stage's output drives.
proc partner_of {inst} {
  set name [$inst getName]
  if {![string match u_clk_rst.* $name]} { return "" }
  if {[string first .stage1 $name] < 0 && [string first {_seen\[0\]} $name] < 0} { return "" }
  set net [[$inst findITerm Q] getNet]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} { lappend loads [$iterm getInst] }
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 931 "$name drives [llength $loads] flip-flop inputs, not one second stage"
  }
  return [lindex $loads 0]
}

foreach chain [array names chains] {
  set list $chains($chain)
  foreach inst $list {
    set partner [partner_of $inst]
    if {$partner eq ""} continue
    set partner_name [$partner getName]
    set found 0
    foreach other [array names chains] {
      set at [lsearch -exact $chains($other) $partner]
      if {$at >= 0} { set found 1; break }
    }
    if {!$found || $other != $chain} {
      utl::error FLW 932 "[$inst getName] and $partner_name are on different clocks"
    }
    set list [lsearch -all -inline -not -exact $list $inst]
    set list [linsert $list [lsearch -exact $list $partner] $inst]
  }
  set chains($chain) $list
}

# ============================================================================
# Length check
# ============================================================================
set shortest [tcl::mathfunc::min {*}[lmap c [lsearch -all -inline -not -exact [array names chains] $axi_chain] {llength $chains($c)}]]
set axi_length [llength $chains($axi_chain)]
if {2 * $axi_length >= $shortest} {
  utl::error FLW 933 "clk_axi chain of $axi_length is not under half of the shortest clk chain ($shortest)"
}

# ============================================================================
# Stitching
# ============================================================================
# Ports carry buffers from buffer_ports by now, so inputs connect behind the
# input buffer and outputs ahead of the output buffer.
proc port_term {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 934 "no port $name" }
  return $bterm
}

proc buffer_on {net direction} {
  set found ""
  set count 0
  foreach iterm [$net getITerms] {
    incr count
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf* $master] && [$iterm isInputSignal] == ($direction eq "load")} {
      set found [$iterm getInst]
    }
  }
  return [expr {$count == 1 ? $found : ""}]
}

proc input_net {name} {
  set net [[port_term $name] getNet]
  set buffer [buffer_on $net load]
  if {$buffer ne ""} { set net [[$buffer findITerm X] getNet] }
  return $net
}

# Location for a new port buffer: the pin's centre, moved into the core.
proc port_location {bterm} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set box   [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Inputs that buffer_ports left alone (scan inputs, unread before stitching,
# and test_mode, which the flow holds by case analysis) get a buffer here,
# so no port meets a flip-flop or a gate directly.
proc buffer_input {name} {
  set block  [ord::get_db_block]
  set bterm  [port_term $name]
  set net    [$bterm getNet]
  if {[buffer_on $net load] ne ""} return
  set base   [string map {[ _ ] ""} $name]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffer [odb::dbInst_create $block $master ${base}_input_buffer]
  set dbu    [$block getDbUnitsPerMicron]
  lassign [port_location $bterm] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block ${base}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# An output port that the RTL ties low has no buffer from buffer_ports. Its
# tie cell is replaced by a buffer, whose input the chain then drives.
proc output_buffer {bterm} {
  set block [ord::get_db_block]
  set net   [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      utl::error FLW 937 "[$bterm getName] is driven by [$inst getName], not by a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  set base   [string map {[ _ ] ""} [$bterm getName]]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffer [odb::dbInst_create $block $master ${base}_output_buffer]
  set dbu    [$block getDbUnitsPerMicron]
  lassign [port_location $bterm] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  return $buffer
}

# The RTL ties scan_out low. The tie cells and buffers left without a load
# are removed with their nets, since a leftover net keeps the port's name and
# would drive it a second time in the written netlist.
proc drive_output {name net} {
  set bterm  [port_term $name]
  set buffer [buffer_on [$bterm getNet] driver]
  if {$buffer eq ""} { set buffer [output_buffer $bterm] }
  set target [$buffer findITerm A]
  set old [$target getNet]
  if {$old ne "NULL"} { $target disconnect }
  $target connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set inst   [[lindex [$old getITerms] 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      break
    }
    if {![string match sg13g2_buf* $master]} break
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $next
  }
}

set scan_en [input_net scan_en]

foreach chain [lsort -integer [array names chains]] {
  set list $chains($chain)

  set previous [input_net "scan_in\[$chain\]"]
  foreach inst $list {
    [$inst findITerm SCE] connect $scan_en
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  drive_output "scan_out\[$chain\]" $previous
  buffer_input "scan_in\[$chain\]"

  set first [lindex $list 0]
  set last  [lindex $list end]
  utl::info FLW 935 "chain $chain: [llength $list] flip-flops, [$first getName] to [$last getName]"
}

buffer_input test_mode

utl::info FLW 936 "scan chains: [llength $flops(clk)] clk and $axi_length clk_axi flip-flops"
