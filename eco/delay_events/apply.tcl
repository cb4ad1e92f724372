# ============================================================================
# apply.tcl
# Delay-event patch on the base layout
# ============================================================================

# The patch from patch.py is copied into release 1.1's final database. New
# cells go next to their drivers and loads, no base cell moves, and only
# nets whose pins changed lose their wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set ::clock_tree_built 1
source $::env(MERSING_SDC)

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

set buffers {^sg13g2_(buf|clkbuf)_\d+$}
set clock_buffers {^sg13g2_(buf|clkbuf|dlygate4sd\d)_\d+$}
set keepers {^sg13g2_(fill|decap|antennanp|tapcell|sighold)}

proc fail {message} {
  utl::error FLW 990 $message
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_term {name index} {
  set bterm [$::block findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} { set bterm [$::block findBTerm $name] }
  if {$bterm eq "NULL"} { fail "no port $name $index" }
  return $bterm
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [regsub -all {([][])} $name {\\\1}]] }
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "no pin $pin on [$inst getName]" }
  return $iterm
}

# ============================================================================
# Base
# ============================================================================
set base [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [[$inst getMaster] getName]
}
utl::info FLW 980 "[dict size $base] cells in the base"

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set places [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# ============================================================================
# Patch
# ============================================================================
set new_insts  {}
set new_regs   {}
set outputs    [dict create]
set requests   {}

proc new_output {inst pin} {
  set key "[$inst getName]/$pin"
  if {![dict exists $::outputs $key]} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    [find_iterm $inst $pin] connect $net
    dict set ::outputs $key $net
  }
  return [dict get $::outputs $key]
}

# Registers become scan flip-flops of the same function. Their names keep
# the escaped bus brackets that the base's names have in the database.
proc patch_register {name type} {
  set master [$::db findMaster [regsub {^sg13g2_} $type sg13g2_s]]
  if {$master eq "NULL"} { fail "no scan flip-flop for $type" }
  set inst [odb::dbInst_create $::block $master [regsub -all {([][])} $name {\\\1}]]
  lappend ::new_insts $inst
  lappend ::new_regs $inst
}

proc patch_cell {name type pin} {
  set master [$::db findMaster $type]
  if {$master eq "NULL"} { fail "no cell $type" }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_insts $inst
  new_output $inst $pin
}

set near [dict create]
proc patch_near {name args} {
  dict set ::near [[find_inst $name] getName] [lmap peer $args { find_inst $peer }]
}

proc patch_connect {name pin ref} {
  lappend ::requests [list [find_inst $name] $pin $ref]
}

source $::env(ECO_PATCH)
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
utl::info FLW 981 "[llength $new_insts] cells added, [llength $new_regs] of them registers, [llength $requests] connections"

# ============================================================================
# Buffer trees
# ============================================================================
# The nets of one signal below its driver, through repair and clock buffers
proc tree_nets {root {pattern ""}} {
  if {$pattern eq ""} { set pattern $::buffers }
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp $pattern [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $nets
}

# The net at the top of a buffer tree: a port's net or a gate's output
proc tree_root {net {pattern ""}} {
  if {$pattern eq ""} { set pattern $::buffers }
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![regexp $pattern [[$inst getMaster] getName]]} { return $net }
    set net [[find_iterm $inst A] getNet]
  }
  fail "buffer tree above [$net getName] is deeper than 64"
}

# ============================================================================
# Placement of the new cells
# ============================================================================
# Each new cell starts at the mean of the points that it connects to and
# moves to the mean of its neighbours, new ones included, until the cone
# settles. A base signal stands at the mean of its existing loads, which is
# where the base flow put the logic that reads it. A new cell that reads an
# input port directly is held beside that port's first load, so that the
# port's net, such as dac_ready on revision A's worst path, stays short.
proc tree_loads {root} {
  set loads {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[regexp $::buffers [[$inst getMaster] getName]] || [regexp $::keepers [[$inst getMaster] getName]]} continue
      lappend loads $inst
    }
  }
  return $loads
}

proc mean_point {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [center $inst] px py
    set x [expr {$x + $px / [llength $insts]}]
    set y [expr {$y + $py / [llength $insts]}]
  }
  return [list $x $y]
}

set held [dict create]
proc anchor {ref} {
  lassign $ref kind name pin
  switch $kind {
    port {
      set bterm [port_term $name $pin]
      set box [$bterm getBBox]
      set loads [tree_loads [$bterm getNet]]
      if {![llength $loads]} { return [list fixed [list [$box xMin] [$box yMin]]] }
      set best [lindex $loads 0]
      set best_distance 1e18
      foreach inst $loads {
        lassign [center $inst] px py
        set distance [expr {abs($px - [$box xMin]) + abs($py - [$box yMin])}]
        if {$distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
      return [list port [center $best]]
    }
    pin {
      set inst [find_inst $name]
      if {[dict exists $::new_names [$inst getName]]} { return [list new $inst] }
      set iterm [find_iterm $inst $pin]
      set loads [expr {[$iterm getNet] eq "NULL" ? {} : [tree_loads [$iterm getNet]]}]
      if {![llength $loads]} { return [list fixed [center $inst]] }
      return [list fixed [mean_point $loads]]
    }
    default { return {none {}} }
  }
}

# Clock, reset and scan pins join the nearest branch of their trees later
# and take no part in the placement.
set neighbours [dict create]
foreach request $requests {
  lassign $request inst pin ref
  if {$pin in {CLK RESET_B SCE SCD}} continue
  lassign [anchor $ref] kind other
  set name [$inst getName]
  set here [expr {[dict exists $new_names $name] ? "new" : "fixed"}]
  if {$kind eq "none"} continue
  if {$kind eq "port"} {
    if {$here eq "new"} { dict set held $name $other }
    set kind fixed
  }
  if {$here eq "new"} {
    dict lappend neighbours $name [list $kind $other]
  }
  if {$kind eq "new"} {
    dict lappend neighbours [$other getName] [list $here [expr {$here eq "new" ? $inst : [center $inst]}]]
  }
}

set position [dict create]
foreach inst $new_insts {
  set points {}
  foreach item [expr {[dict exists $neighbours [$inst getName]] ? [dict get $neighbours [$inst getName]] : {}}] {
    lassign $item kind object
    if {$kind eq "fixed"} { lappend points $object }
  }
  if {[llength $points]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    dict set position [$inst getName] [list $x $y]
  } else {
    dict set position [$inst getName] {}
  }
}

# A register with peers in the base sits at their mean, and a cell that
# reads a port beside the port's first load. Neither moves afterwards.
dict for {name insts} $near {
  dict set position $name [mean_point $insts]
}
dict for {name point} $held {
  dict set position $name $point
}

# A register whose D pin reads a base signal sits beside that signal's loads
# instead, so that the signal's net gains no long branch. A long branch
# there gets its driver upsized, which loads the gate ahead of it, such as
# dac_ready's first gate ahead of the handshake gate.
foreach request $requests {
  lassign $request inst pin ref
  if {$pin ne "D" || [lindex $ref 0] ne "pin" || ![dict exists $near [$inst getName]]} continue
  lassign [anchor $ref] kind point
  if {$kind eq "fixed"} { dict set position [$inst getName] $point }
}

# Cells with no fixed neighbour start at the mean of their neighbours that
# have a position, which spreads out from the fixed ones, so that a cone of
# new cells starts beside the logic that it connects to. The mean of all
# new cells is taken only for a cone that reaches no fixed neighbour.
set open [lmap {name point} $position { if {$point ne ""} continue; set name }]
while {[llength $open]} {
  set found [dict create]
  foreach name $open {
    set points {}
    foreach item [expr {[dict exists $neighbours $name] ? [dict get $neighbours $name] : {}}] {
      lassign $item kind object
      if {$kind ne "new"} continue
      set point [dict get $position [$object getName]]
      if {$point ne ""} { lappend points $point }
    }
    if {[llength $points]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
      dict set found $name [list $x $y]
    }
  }
  if {![dict size $found]} break
  dict for {name point} $found { dict set position $name $point }
  set open [lmap name $open { if {[dict exists $found $name]} continue; set name }]
}

set known [lmap {name point} $position { if {$point eq ""} continue; set point }]
if {![llength $known]} { fail "no new cell has a fixed neighbour" }
set mean_x [expr {[tcl::mathop::+ {*}[lmap point $known {lindex $point 0}]] / [llength $known]}]
set mean_y [expr {[tcl::mathop::+ {*}[lmap point $known {lindex $point 1}]] / [llength $known]}]
dict for {name point} $position {
  if {$point eq ""} { dict set position $name [list $mean_x $mean_y] }
}

for {set step 0} {$step < 30} {incr step} {
  set next [dict create]
  foreach inst $new_insts {
    set name [$inst getName]
    set items [expr {[dict exists $neighbours $name] ? [dict get $neighbours $name] : {}}]
    if {![llength $items] || [dict exists $near $name] || [dict exists $held $name]} {
      dict set next $name [dict get $position $name]
      continue
    }
    set x 0.0
    set y 0.0
    foreach item $items {
      lassign $item kind object
      if {$kind eq "fixed"} {
        lassign $object ox oy
      } else {
        lassign [dict get $position [$object getName]] ox oy
      }
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
    }
    dict set next $name [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
  }
  set position $next
}

# A cell that would fall on a macro is moved just past its nearest edge,
# so that legalization does not take it to the far side of the row.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set margin [expr {12 * [$block getDbUnitsPerMicron]}]
dict for {name point} $position {
  lassign $point x y
  foreach box $macros {
    set x1 [expr {[$box xMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                    [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  dict set position $name [list $x $y]
}

foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Connections
# ============================================================================
# A base signal may reach its loads through repair and clock buffers. A new
# load joins the net of that tree that passes nearest to it, so that it
# lengthens no wire across the die. Clock pins join only leaf nets with
# room under the fanout limit of 8.
proc net_distance {net x y} {
  set best 1e18
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best} { set best $distance }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best} { set best $distance }
  }
  return $best
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![regexp $::keepers [[[$iterm getInst] getMaster] getName]]} { incr count }
  }
  return $count
}

# A leaf net drives flip-flop clock pins. The clock gates' CLK pins sit on
# trunk nets ahead of the always-on delay cells, which are not leaves.
proc register_clock_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set ties 0
proc signal_net {inst pin ref} {
  lassign $ref kind name index
  lassign [center $inst] x y
  if {$kind eq "const"} {
    set master [$::db findMaster [expr {$name eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set tie [odb::dbInst_create $::block $master "eco_tie_$::ties"]
    incr ::ties
    lappend ::new_insts $tie
    dict set ::new_names [$tie getName] 1
    $tie setLocation [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
    $tie setPlacementStatus PLACED
    return [new_output $tie [expr {$name eq "1" ? "L_HI" : "L_LO"}]]
  }
  if {$kind eq "pin" && [dict exists $::new_names [[find_inst $name] getName]]} {
    return [new_output [find_inst $name] $index]
  }
  if {$kind eq "port"} {
    set root [[port_term $name $index] getNet]
  } else {
    set root [[find_iterm [find_inst $name] $index] getNet]
  }
  if {$root eq "NULL"} { fail "signal $ref has no net in the base" }
  set clock [expr {$pin eq "CLK"}]
  set tree [tree_nets $root [expr {$clock ? $::clock_buffers : $::buffers}]]
  set best ""
  set best_score 1e18
  foreach net $tree {
    if {[llength [$net getBTerms]] && $net eq $root && [llength $tree] > 1} continue
    set loads [load_count $net]
    if {$clock && (![register_clock_loads $net] || $loads >= 8)} continue
    set score [net_distance $net $x $y]
    if {$loads >= 8} { set score [expr {$score + 50000}] }
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {$best eq ""} { fail "no net of $ref can take [$inst getName]/$pin" }
  return $best
}

set rewired {}
set touched [dict create]
foreach request $requests {
  lassign $request inst pin ref
  set net [signal_net $inst $pin $ref]
  set iterm [find_iterm $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
    lappend rewired "[$inst getName]/$pin [$old getName] -> [$net getName]"
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# ============================================================================
# Input ports
# ============================================================================
# The new gates that read an input port on one net share a buffer placed
# among them, so that the port's net gains a single pin. dac_ready's first
# gate lies on revision A's worst path, and every gate input on its net
# slows it.
set port_loads [dict create]
foreach request $requests {
  lassign $request inst pin ref
  if {[lindex $ref 0] ne "port" || $pin in {CLK RESET_B SCE SCD}} continue
  set iterm [find_iterm $inst $pin]
  dict lappend port_loads [[$iterm getNet] getName] $iterm
}
set port_buffer [$db findMaster sg13g2_buf_1]
set port_buffers 0
dict for {name iterms} $port_loads {
  if {[llength $iterms] < 2} continue
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block $port_buffer "eco_port_buffer_$port_buffers"]
  incr port_buffers
  lassign [mean_point [lmap iterm $iterms {$iterm getInst}]] x y
  $buffer setLocation [expr {int($x - [$port_buffer getWidth] / 2)}] [expr {int($y - [$port_buffer getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  dict set new_names [$buffer getName] 1
  [find_iterm $buffer A] connect $net
  set out [new_output $buffer X]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  dict set touched [$out getName] $out
  utl::info FLW 993 "[llength $iterms] new loads of $name behind [$buffer getName]"
}

# ============================================================================
# Scan
# ============================================================================
# The new flip-flops of each unit are inserted into the clk chain just ahead
# of the nearest base flip-flop on the same clock tree. Revision B takes
# revision A's insertion points, so both keep the same chain order.
set groups [dict create]
foreach inst $new_regs {
  regexp {^(.*)\.[^.]+$} [$inst getName] -> unit
  dict lappend groups $unit $inst
}

set points [dict create]
if {[info exists ::env(ECO_SCAN_IN)] && $::env(ECO_SCAN_IN) ne ""} {
  set file [open $::env(ECO_SCAN_IN)]
  while {[gets $file line] >= 0} {
    if {[regexp {^insert (\S+) before (\S+)$} $line -> unit successor]} {
      dict set points $unit $successor
    } elseif {$line ne ""} {
      fail "unexpected line in $::env(ECO_SCAN_IN): $line"
    }
  }
  close $file
}

# The new flip-flops of a unit take scan_en from one new buffer among them,
# so that the base's scan-enable tree gains one load per unit rather than
# one per flip-flop. scan_en arrives late in the func mode, and a few new
# loads on each of its weak leaf buffers made the base's scan enables miss
# setup. The buffer reads the tree's net that reaches it first, counting
# 1 ns a millimetre of distance and 0.3 ns, about one more buffer, for a
# net at the fanout limit of 8.
proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach end [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
          return [get_property $point arrival]
        }
      }
    }
  }
  return ""
}

set scan_buffer  [$db findMaster sg13g2_buf_4]
set scan_buffers 0
set micron       [$block getDbUnitsPerMicron]
estimate_parasitics -placement
proc scan_enable {members} {
  lassign [mean_point $members] x y
  set best ""
  set best_score 1e18
  foreach net [tree_nets [[port_term scan_en 0] getNet]] {
    if {[llength [$net getBTerms]]} continue
    set distance [expr {[net_distance $net $x $y] / double($::micron)}]
    if {$distance > 600} continue
    set arrival [driver_arrival $net]
    if {$arrival eq ""} continue
    set score [expr {$arrival + $distance / 1000.0 + ([load_count $net] >= 8 ? 0.3 : 0.0)}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {$best eq ""} { fail "no scan_en net within 600 um of [llength $members] new flip-flops" }

  set buffer [odb::dbInst_create $::block $::scan_buffer "eco_scan_buffer_$::scan_buffers"]
  incr ::scan_buffers
  $buffer setLocation [expr {int($x - [$::scan_buffer getWidth] / 2)}] [expr {int($y - [$::scan_buffer getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  lappend ::new_insts $buffer
  dict set ::new_names [$buffer getName] 1
  [find_iterm $buffer A] connect $best
  dict set ::touched [$best getName] $best
  utl::info FLW 995 "[$buffer getName] reads [$best getName] for [llength $members] flip-flops, score [format %.3f $best_score] ns"
  return [new_output $buffer X]
}

set successors [dict create]
set scan_file [open $results/eco_scan.txt w]
foreach unit [lsort [dict keys $groups]] {
  set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $unit]]
  if {[dict exists $points $unit]} {
    set successor [find_inst [dict get $points $unit]]
  } else {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [center $inst] px py
      set x [expr {$x + $px / [llength $members]}]
      set y [expr {$y + $py / [llength $members]}]
    }
    # A flip-flop of the same unit is preferred, and the reset
    # synchronizers are never taken, so that no chain runs through them.
    set clock_net [[find_iterm [lindex $members 0] CLK] getNet]
    set successor ""
    set best 1e18
    foreach net [tree_nets [tree_root $clock_net $clock_buffers] $clock_buffers] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[[$iterm getMTerm] getName] ne "CLK" || [dict exists $new_names $name]} continue
        if {[$inst findITerm SCD] eq "NULL" || [string match u_clk_rst.* $name]} continue
        if {[dict exists $successors $name]} continue
        lassign [center $inst] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {![string match $unit.* $name]} { set distance [expr {$distance + 1e9}] }
        if {$distance < $best} {
          set best $distance
          set successor $inst
        }
      }
    }
    if {$successor eq ""} { fail "no scan flip-flop on the clock tree of $unit" }
  }
  dict set successors [$successor getName] 1
  puts $scan_file "insert $unit before [$successor getName]"

  set data [find_iterm $successor SCD]
  set previous [$data getNet]
  set first_net [$previous getName]
  $data disconnect
  dict set touched [$previous getName] $previous
  set enable [scan_enable $members]
  dict set touched [$enable getName] $enable
  foreach inst $members {
    [find_iterm $inst SCD] connect $previous
    set previous [new_output $inst Q]
    [find_iterm $inst SCE] connect $enable
  }
  $data connect $previous
  dict set touched [$previous getName] $previous
  lappend rewired "[$successor getName]/SCD $first_net -> [$previous getName]"
  utl::info FLW 982 "[llength $members] flip-flops of $unit inserted ahead of [$successor getName]"
}
close $scan_file

# ============================================================================
# Dead gates
# ============================================================================
# Gates of the base whose outputs reach no load any more are removed, from
# the rewired pins back towards the registers, with the diodes on their
# nets.
proc live {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![regexp {^sg13g2_antennanp} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set removed {}
set work [dict values $touched]
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[live $net]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $new_names [$inst getName]] || [[$inst getMaster] isBlock]} continue
    if {[regexp {^sg13g2_(s?df|dl[hl]|slgcp|lgcp)} $master]} continue
    if {[$iterm getIoType] eq "OUTPUT" || [regexp {^sg13g2_antennanp} $master]} {
      set dead 1
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" && [live [$out getNet]]} { set dead 0 }
      }
      if {!$dead} continue
      foreach pin [$inst getITerms] {
        set other [$pin getNet]
        if {$other ne "NULL" && ![$other isSpecial]} {
          dict set touched [$other getName] $other
          lappend work $other
        }
      }
      lappend removed "[$inst getName] $master"
      odb::dbInst_destroy $inst
    }
  }
}

# Nets left without pins lose their wires now and are removed after
# routing, since the incremental global router still holds them.
set empty_nets {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend empty_nets $net
    dict unset touched $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
utl::info FLW 983 "[llength $removed] dead cells removed, [llength $rewired] pins rewired"

# ============================================================================
# Design repair of the new nets
# ============================================================================
# Only new cells may change, and only nets whose pins changed may be
# buffered. The base limits of the flow's ECO stage apply: buffers by
# length every 400 um, weak buffers and delay cells left out.
# A base cell on a changed net stays free, since a buffer that takes some
# of the net's loads reconnects their pins. Such a cell can also be resized.
set free [dict create]
dict for {name net} $touched {
  foreach iterm [$net getITerms] { dict set free [[$iterm getInst] getName] 1 }
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![dict exists $free [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} { $net setDoNotTouch 1 }
}

estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
set weak_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2
                sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $weak_cells
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 400
unset_dont_use $weak_cells

# ============================================================================
# Legalization and routing
# ============================================================================
# The repair is done. Antenna repair and routing may touch any net.
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name]} {
    lappend added $inst
  } elseif {[dict get $base $name] ne [[$inst getMaster] getName]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
source [file join [file dirname [info script]] resized.tcl]
lassign [settle_resized $places] resized reverted
utl::info FLW 992 "[llength $resized] base cells resized in place, [llength $reverted] given their base cell again"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# ============================================================================
# Keep-out of the port paths
# ============================================================================
# The worst setup paths from an input port whose net gains new loads run
# through base cells and wires that must stay as they are, such as dac_ready
# to u_dac_out.head[5], revision A's worst path. New cells legalized on
# such a path take its wires' room, and detailed routing takes its nets
# round them. New cells with no pin on the path's nets therefore keep out
# of the band of 10 um around each straight line between two of the path's
# cells.
set ports [dict create]
foreach request $requests {
  lassign $request inst pin ref
  if {[lindex $ref 0] eq "port" && $pin ni {CLK RESET_B SCE SCD}} { dict set ports [lindex $ref 1] 1 }
}
estimate_parasitics -placement
set bands {}
set path_nets [dict create]
set band [expr {10 * [$block getDbUnitsPerMicron]}]
foreach port [dict keys $ports] {
  foreach path [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 4 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq "NULL" || $pin eq ""} continue
      foreach net [get_nets -quiet -of_objects $pin] {
        set net [sta::sta_to_db_net $net]
        if {$net ne "NULL"} { dict set path_nets [$net getName] 1 }
      }
      set cells [get_cells -quiet -of_objects $pin]
      if {![llength $cells]} continue
      set inst [sta::sta_to_db_inst [lindex $cells 0]]
      if {$inst eq "NULL"} continue
      set here [center $inst]
      if {$previous ne "" && $previous ne $here} {
        lassign $previous x1 y1
        lassign $here x2 y2
        lappend bands [list [expr {min($x1, $x2) - $band}] [expr {min($y1, $y2) - $band}] \
                            [expr {max($x1, $x2) + $band}] [expr {max($y1, $y2) + $band}]]
      }
      set previous $here
    }
  }
}

set free_of_path {}
foreach inst $added {
  if {[dict exists $base [$inst getName]]} continue
  set on_path 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $path_nets [$net getName]]} { set on_path 1 }
  }
  if {!$on_path} { lappend free_of_path $inst }
}

# The bands are placement blockages while the new cells off the path are
# legalized again, with every other cell locked, and are then removed.
set free_names [dict create]
foreach inst $free_of_path { dict set free_names [$inst getName] 1 }
set blockages {}
foreach box $bands {
  lassign $box x1 y1 x2 y2
  lappend blockages [odb::dbBlockage_create $block [expr {int($x1)}] [expr {int($y1)}] [expr {int($x2)}] [expr {int($y2)}]]
}
proc in_bands {inst} {
  lassign [center $inst] x y
  foreach box $::bands {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return 1 }
  }
  return 0
}
set inside [llength [lmap inst $free_of_path { if {![in_bands $inst]} continue; set inst }]]
foreach inst [$block getInsts] {
  if {![dict exists $free_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
set left [llength [lmap inst $free_of_path { if {![in_bands $inst]} continue; set inst }]]
utl::info FLW 994 "$inside new cells off the port paths lay in [llength $bands] bands around them, $left after legalization"

foreach inst $new_regs {
  lassign [$inst getLocation] x y
  utl::info FLW 991 [format "%s at %.1f %.1f um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 984 "[llength $added] cells added, [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $reports/6_0_patch_drc.rpt -verbose 1
for {set round 0} {$round < 3} {incr round} {
  set antennas [check_antennas]
  if {[string is integer -strict $antennas] && $antennas == 0} break
  repair_antennas
  detailed_route -output_drc $reports/6_0_patch_drc.rpt -verbose 1
}
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect

foreach net $empty_nets { odb::dbNet_destroy $net }
utl::info FLW 989 "[llength $empty_nets] nets without pins removed"

# ============================================================================
# Records
# ============================================================================
set file [open $reports/eco_patch_cells.txt w]
puts $file "# cells added"
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
  }
}
puts $file "# cells resized"
foreach line $resized { puts $file "resized $line" }
puts $file "# cells removed"
foreach line $removed { puts $file "removed $line" }
puts $file "# pins rewired"
foreach line $rewired { puts $file "rewired $line" }
close $file

set file [open $results/eco_base_cells.txt w]
dict for {name master} $base { puts $file $name }
close $file

write_db $results/$::env(ECO_OUTPUT).odb
write_sdc $results/$::env(ECO_OUTPUT).sdc

# Parasitics for the first repair round, as sign-off reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $results/$::env(ECO_OUTPUT)_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $results/$::env(ECO_OUTPUT)_fast.spef
read_spef -corner slow $results/$::env(ECO_OUTPUT)_slow.spef
read_spef -corner fast $results/$::env(ECO_OUTPUT)_fast.spef
source $::env(MERSING_SDC)

utl::info FLW 988 "slack after the patch"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
