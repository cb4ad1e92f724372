# ============================================================================
# clock_leaves.tcl
# Local buffers for distant sinks of clock leaf nets
# ============================================================================

# The tree builder can hang a few distant sinks on one leaf net (r18: the
# host reset synchronizer at the north edge beside host read-data registers
# 840 um to the south), and the long wire slows that net's clock edge past
# the 150 ps allowed at the typical corner. Every register sink that lies
# more than leaf_reach from its leaf driver is moved, with the other distant
# sinks within leaf_group of it, to a buffer of its own placed at their
# centre. The buffer adds about 0.1 ns of latency to those sinks only.
# Registers and unit gates also hang on branch nets above the leaves, where
# every register sink can lie far from the driver (r21: u_dac_out.dac_valid
# 1,150 um from its branch buffer, 310.8 ps at its clock pin), so such nets
# are split too.
set leaf_reach 120.0
set leaf_group 60.0
set leaf_cell  sg13g2_buf_8

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc clock_leaf_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set split_nets 0
set split_sinks 0
set serial 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![llength $sinks]} continue

  # distant sinks
  lassign [clock_leaf_centre $driver] driver_x driver_y
  set far {}
  foreach sink $sinks {
    lassign [clock_leaf_centre $sink] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach * $dbu} {
      lappend far [list $sink $x $y]
    }
  }
  if {![llength $far]} continue

  # groups around each remaining distant sink
  while {[llength $far]} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry sink x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $leaf_group * $dbu} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry sink x y
      lappend pins [get_pins "[[$sink getInst] getName]/CLK"]
      incr sum_x $x
      incr sum_y $y
    }
    set name "clkleaf_[incr serial]"
    # insert_buffer appends a number to the names that it is given.
    set inserted [insert_buffer -buffer_cell $leaf_cell -load_pins $pins -buffer_name ${name}_drive \
      -net_name ${name}_net]
    set buffer [$block findInst [get_full_name $inserted]]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split_sinks [llength $group]
  }
  incr split_nets
}
utl::info FLW 948 "moved $split_sinks distant sinks of $split_nets clock leaf nets to $serial local buffers"
