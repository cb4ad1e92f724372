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
# The synchronizers are the reset stages in u_clk_rst. Names from the
# database escape their brackets.
proc partner_of {name} {
  if {![string match u_clk_rst.* $name]} { return "" }
  foreach {first second} {.stage1$ .stage2$ {_seen\[0\]$} {_seen\[1\]$}} {
    if {[string first $first $name] >= 0} { return [string map [list $first $second] $name] }
  }
  return ""
}

foreach chain [array names chains] {
  set list $chains($chain)
  foreach inst $list {
    set partner_name [partner_of [$inst getName]]
    if {$partner_name eq ""} continue
    set partner [$block findInst $partner_name]
    if {$partner eq "NULL"} {
      utl::error FLW 931 "no second stage $partner_name for [$inst getName]"
    }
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

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low. The tie cells and buffers left without a load
# are removed with their nets, since a leftover net keeps the port's name and
# would drive it a second time in the written netlist.
proc drive_output {name net} {
  set bterm  [port_term $name]
  set target $bterm
  set buffer [buffer_on [$bterm getNet] driver]
  if {$buffer ne ""} { set target [$buffer findITerm A] }
  set old [$target getNet]
  $target disconnect
  $target connect $net
  while {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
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

  set first [lindex $list 0]
  set last  [lindex $list end]
  utl::info FLW 935 "chain $chain: [llength $list] flip-flops, [$first getName] to [$last getName]"
}

utl::info FLW 936 "scan chains: [llength $flops(clk)] clk and $axi_length clk_axi flip-flops"
