# ============================================================================
# gate_balance.tcl
# Delay ahead of early unit clock gates
# ============================================================================

# The tree builder sizes the tree below each unit clock gate for that
# gate's registers alone, so the gated trees come out with different
# insertion delays (r21 revision B, slow corner: 2.82 ns mean below the dpd
# gate, 3.56 ns below the lms gate, port skew 0.83 ns). Delay cells ahead
# of an early gate's clock pin bring the mean of its registers near the
# latest group's, which also gives its enable path the same time. The
# always-on registers form one group, which is never delayed. The delays
# are those of each cell driving one gate's clock pin at the slow corner
# (0.21 ns measured for sg13g2_dlygate4sd1_1 on r21's clock tree).
set balance_cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.32 sg13g2_dlygate4sd1_1 0.21}

set block [ord::get_db_block]

# register clock pins below a clock net, through buffers, inverters and
# delay cells but not through other gates
proc gate_balance_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell [$master getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[gate_balance_registers [$out getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_slgcp* $cell]} {
      # the timer's names carry no escapes
      lappend found "[string map {\\ {}} [$inst getName]]/CLK"
    }
  }
  return $found
}

# slow-corner latency of every register clock pin of clk
set latency [dict create]
set all [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {pin corners} [dict get $all clk] {
  dict set latency [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
}

proc gate_balance_mean {pins} {
  upvar latency latency
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {![dict exists $latency $pin]} {
      utl::error FLW 957 "no clk latency at $pin"
    }
    set sum [expr {$sum + [dict get $latency $pin]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# group means
set gates [lmap cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] {get_full_name $cell}]
set means [dict create]
foreach gate $gates {
  set net [[[$block findInst $gate] findITerm GCLK] getNet]
  dict set means $gate [gate_balance_mean [gate_balance_registers $net]]
}
set always [gate_balance_mean [gate_balance_registers [[$block findBTerm clk] getNet]]]
set target [tcl::mathfunc::max $always {*}[dict values $means]]
utl::info FLW 955 [format "unit gate groups at slow: always-on %.3f ns, gated %s ns" $always \
  [join [lmap gate $gates {format %.3f [dict get $means $gate]}] { }]]

# delay cells of each gate, nearest the gap
foreach gate $gates {
  set gap [expr {$target - [dict get $means $gate]}]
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
  set inst [$block findInst $gate]
  lassign [$inst getLocation] x y
  set base "[string map {. _ / _} $gate]_delay"
  set serial 0
  foreach cell $best {
    set inserted [insert_buffer -buffer_cell $cell -load_pins [get_pins $gate/CLK] \
      -buffer_name ${base}_[incr serial] -net_name ${base}_net]
    set buffer [$block findInst [get_full_name $inserted]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 956 [format "%s: %.3f ns early, delayed by %s" $gate $gap \
    [expr {[llength $best] ? [join $best { }] : "nothing"}]]
}
