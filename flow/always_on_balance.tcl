# ============================================================================
# always_on_balance.tcl
# Delay ahead of the always-on clk registers and of clk_axi
# ============================================================================

# Each ECO round delays the early gated trees to the latest one on the
# routed clock nets, and the always-on registers, which hang on no gate,
# fall behind (r22 revision B after the second round: always-on 2.92 ns,
# gated 3.23 to 3.42 ns, port skew 0.67 ns against 0.5 ns on 39 port
# registers, all of them always-on). Delay cells ahead of each always-on
# branch bring its registers' mean to the mean of the gated groups. A branch
# is the highest buffer, or register, whose clock net reaches no gate.
# gate_balance.tcl must be sourced first.
set block [ord::get_db_block]

proc ::always_on_reaches_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $cell]} { return 1 }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [always_on_reaches_gate [$out getNet]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# branch inputs below net, as a dict from their net's name to a list of
# {pin x y}, with the pin named as the timer finds it
proc ::always_on_branches {net} {
  set branches [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell [$master getName]
    set branch [list "[$inst getName]/[[$iterm getMTerm] getName]" {*}[$inst getLocation]]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
      set below "NULL"
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { set below [$out getNet] }
      }
      if {$below eq "NULL"} continue
      if {[always_on_reaches_gate $below]} {
        set branches [dict merge $branches [always_on_branches $below]]
      } elseif {[llength [gate_balance_registers $below]]} {
        dict lappend branches [$net getName] $branch
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_slgcp* $cell]} {
      dict lappend branches [$net getName] $branch
    }
  }
  return $branches
}

# slow-corner latencies after the gate balance
set latency [dict create]
set all [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {pin corners} [dict get $all clk] {
  dict set latency [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
}
set clock_net [[$block findBTerm clk] getNet]
set always [gate_balance_mean [gate_balance_registers $clock_net]]
set gated [lmap gate $gates {
  gate_balance_mean [gate_balance_registers [[[$block findInst $gate] findITerm GCLK] getNet]]
}]
set target [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$gated]] / [llength $gated]}]

set gap [expr {$target - $always}]
set best {}
set rest $gap
lassign $balance_cells long long_delay middle middle_delay short short_delay
foreach longs {0 1 2} {
  foreach middles {0 1} {
    foreach shorts {0 1 2} {
      set left [expr {$gap - $longs * $long_delay - $middles * $middle_delay - $shorts * $short_delay}]
      if {abs($left) < abs($rest)} {
        set rest $left
        set best [concat [lrepeat $longs $long] [lrepeat $middles $middle] [lrepeat $shorts $short]]
      }
    }
  }
}

set branches [always_on_branches $clock_net]
set serial 0
dict for {net loads} $branches {
  set pins {}
  set x 0
  set y 0
  foreach load $loads {
    lassign $load pin px py
    lappend pins $pin
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  foreach cell $best {
    set id [incr serial]
    set inserted [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
      -buffer_name always_on_delay_$id -net_name always_on_delay_${id}_net]
    if {$inserted eq ""} {
      utl::error FLW 963 "no delay cell inserted ahead of $pins"
    }
    set buffer [$block findInst [get_full_name $inserted]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
utl::info FLW 964 [format "always-on registers at %.3f ns, gated groups at %.3f ns: %d branches delayed by %s" \
  $always $target [dict size $branches] [expr {[llength $best] ? [join $best { }] : "nothing"}]]
source $::env(MERSING_SDC)

# ============================================================================
# clk_axi
# ============================================================================
# The clock tree stage set clk_axi's delay against clk's mean before the
# routed trees moved, so the gap is closed again here with the same cells
# (r22 revision B after the ECO: clk 3.54 ns, clk_axi 2.97 ns).
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival clk_axi slow]}]
set added {}
foreach {cell delay} {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd1_1 0.35} {
  while {$gap > 0.6 * $delay} {
    insert_buffer -buffer_cell $cell -net clk_axi -buffer_name clk_axi_delay -net_name clk_axi_delayed
    set gap [expr {$gap - $delay}]
    lappend added $cell
  }
}
utl::info FLW 965 "clk_axi delayed by [llength $added] more cells ([join $added { }])"
source $::env(MERSING_SDC)
