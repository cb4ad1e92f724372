# ============================================================================
# chains.tcl
# Scan chain table of the final database
# ============================================================================

set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_RESULTS)/6_final.odb
set block [ord::get_db_block]
set failures 0

set chain_count 8
set buffers     {^sg13g2_(buf|dlygate4sd\d)_\d+$}
set inverters   {^sg13g2_inv_\d+$}
set clock_gates {^sg13g2_s?lgcp_\d+$}

proc fail {message} {
  puts "VIEW FAIL $message"
  incr ::failures
}

# Instance name as the Verilog netlist spells it, without the escapes
proc name_of {inst} {
  return [regsub -all {\\(.)} [$inst getName] {\1}]
}

# The only driver of a net, or the reason why there is none
proc driver_of {net} {
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $drivers] != 1} { return [list {} "[llength $drivers] drivers on [$net getName]"] }
  return [list [lindex $drivers 0] {}]
}

# ============================================================================
# Scan data sources
# ============================================================================
# Repair leaves buffers and delay cells on the scan paths. A net is followed
# back through them to an input port or to the flip-flop whose Q drives it.
# An inverter stops the trace, because the table holds no polarity and the
# chains of both revisions have none.
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return {none "an unconnected pin"} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    lassign [driver_of $net] driver problem
    if {$driver eq ""} { return [list none $problem] }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$driver getMTerm] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      if {$pin ne "Q"} { return [list none "pin $pin of [name_of $inst]"] }
      return [list flop $inst]
    }
    if {[regexp $::inverters $master]} { return [list none "the inverter [name_of $inst]"] }
    if {![regexp $::buffers $master]} { return [list none "[name_of $inst] ($master)"] }
    set net [[$inst findITerm A] getNet]
  }
  return {none "more than 64 cells"}
}

# ============================================================================
# Clock sources
# ============================================================================
# A clock pin is followed back through buffers, inverters and clock gates to
# its port. The result is the port and the number of inversions modulo two.
proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver [lindex [driver_of $net] 0]
    if {$driver eq ""} { return {} }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::clock_gates $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp $::buffers $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp $::inverters $master]} {
      set iterm [$inst findITerm A]
      set inverted [expr {!$inverted}]
    } else {
      return {}
    }
  }
  return {}
}

# ============================================================================
# Links between flip-flops
# ============================================================================
set flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
puts "VIEW [llength $flops] scan flip-flops, $plain_flops flip-flops without a scan input"
if {![llength $flops]} { fail "no scan flip-flops in $::env(VIEWS_RESULTS)/6_final.odb" }

foreach inst $flops {
  lassign [scan_source [[$inst findITerm SCD] getNet]] kind item
  if {$kind eq "flop"} {
    if {[info exists next($item)]} {
      fail "[name_of $item] feeds the scan inputs of [name_of $next($item)] and [name_of $inst]"
      continue
    }
    set next($item) $inst
  } elseif {$kind eq "port" && [regexp {^scan_in\[\d+\]$} $item]} {
    if {[info exists first($item)]} {
      fail "$item feeds the scan inputs of [name_of $first($item)] and [name_of $inst]"
      continue
    }
    set first($item) $inst
  } else {
    fail "the scan input of [name_of $inst] comes from $item"
  }
}

# ============================================================================
# Chain ends
# ============================================================================
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^scan_out\[\d+\]$} $port]} continue
  lassign [scan_source [$bterm getNet]] kind item
  if {$kind ne "flop"} {
    fail "$port is driven from $item, not by a scan flip-flop"
  } elseif {[info exists next($item)]} {
    fail "$port is driven by [name_of $item], which feeds [name_of $next($item)] as well"
  } elseif {[info exists output($item)]} {
    fail "[name_of $item] drives both $output($item) and $port"
  } else {
    set output($item) $port
  }
}

# ============================================================================
# Chains
# ============================================================================
# A chain takes its number from the order of its scan_in ports. Each link
# has one source, so chains can neither loop nor share a flip-flop, and a
# flip-flop left out shows in the total.
set ports [lsort -dictionary [array names first]]
if {[llength $ports] != $chain_count} {
  fail "[llength $ports] chains start at a scan_in port, not $chain_count"
}

set rows    {}
set total   0
set chain   0
foreach port $ports {
  set members [list $first($port)]
  while {[info exists next([lindex $members end])]} {
    lappend members $next([lindex $members end])
  }
  set last [lindex $members end]
  incr total [llength $members]
  if {![info exists output($last)]} {
    fail "the chain from $port ends at [name_of $last], which drives no scan_out port"
    incr chain
    continue
  }

  # The kit's scan flip-flops all take data on the rising clock edge.
  set timing {}
  foreach inst $members {
    set master [[$inst getMaster] getName]
    set source [clock_source [$inst findITerm CLK]]
    if {![regexp {^sg13g2_sdf} $master]} {
      fail "no clock edge known for [name_of $inst] ($master)"
    } elseif {$source eq ""} {
      fail "no clock port reaches [name_of $inst]"
    } else {
      lassign $source clock inverted
      dict incr timing "$clock [expr {$inverted ? "falling" : "rising"}]"
    }
  }
  if {[dict size $timing] != 1} {
    fail "the chain from $port shifts on [join [lmap {key count} $timing {string cat "$key ($count)"}] {, }]"
    incr chain
    continue
  }
  lassign [lindex [dict keys $timing] 0] clock edge

  set position 0
  foreach inst $members {
    incr position
    set name [name_of $inst]
    if {[regexp {[,"\s]} $name]} { fail "the name $name does not fit a CSV field" }
    lappend rows [join [list $chain $port $output($last) $clock $edge [llength $members] $position $name] ,]
  }
  puts [format "VIEW   chain %d  %-11s to %-12s  %-7s  %s  %4d flip-flops" \
    $chain $port $output($last) $clock $edge [llength $members]]
  incr chain
}
if {$total != [llength $flops]} {
  fail "[expr {[llength $flops] - $total}] of [llength $flops] scan flip-flops lie on no chain"
}

# ============================================================================
# Table
# ============================================================================
# One row per flip-flop, in shift order. Each row holds its chain's number,
# scan_in and scan_out ports, clock port, active edge and length, then the
# flip-flop's position (1 next to scan_in, the length next to scan_out) and
# its instance name as the Verilog netlist has it, without the escape.
# No scan DEF is written. write_def gives SCANCHAINS only for chains that
# OpenROAD's own DFT stitching recorded, and the Tcl interface can't record
# these (dbScanChain setName and dbScanInst setAccessPins reject their
# arguments).
if {$failures} { exit 1 }
set file [open $views/mersing_exc_scan_chains.csv w]
puts $file "chain,scan_in,scan_out,clock,edge,length,position,instance"
puts $file [join $rows \n]
close $file
puts "VIEW wrote mersing_exc_scan_chains.csv, $chain chains, $total flip-flops"

puts "VIEW STEP DONE"
