# ============================================================================
# sdc.tcl
# Stand-alone constraints of one mode, as signed off
# ============================================================================

# The flow's files take their port delays' reference from the sign-off
# installation's helper when they are read, one register for each clock at
# each corner. The delivered file names one register for both corners, the
# one whose clock arrival lies nearest the helper's two references.
source [file join [file dirname [info script]] port_timing.tcl]
set views  $::env(VIEWS_DIR)
set mode   $::env(MODE)
set inputs $::env(SDC_FILES)
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_RESULTS)/6_final.odb
foreach {corner name} $corner_names {
  read_spef -corner $corner $views/mersing_exc_$name.spef
}

# ============================================================================
# Signed-off constraints
# ============================================================================
set ::clock_tree_built 1
foreach file $inputs {
  read_sdc $file
}
set_propagated_clock [all_clocks]
foreach {corner name} $corner_names {
  read_spef -corner $corner $views/mersing_exc_$name.spef
}

# ============================================================================
# Reference registers
# ============================================================================
set signed {}
foreach corner {slow fast} {
  set file [open $views/work/reference_${mode}_$corner.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line clock pin latency
    dict set signed $clock $corner $latency
  }
  close $file
}

set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macros [$master getName] }
  }
}

# Arrivals are found again after the second parasitics read.
worst_slack -max
worst_slack -min
set references {}
set offsets {}
dict for {clock latencies} $signed {
  if {[dict size $latencies] != 2} {
    puts "VIEW FAIL $mode: $clock has no reference at both corners"
    exit 1
  }
  set best {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
    set name [get_full_name $pin]
    # A register that the clock reaches only inverted has no rising arrival.
    set off 0.0
    foreach corner {slow fast} {
      if {[catch {pin_latency $name $corner} latency]} {
        set off Inf
        break
      }
      set off [expr {max($off, abs($latency - [dict get $latencies $corner]))}]
    }
    if {$off == Inf} continue
    if {![llength $best] || $off < [lindex $best 0]} {
      set best [list $off $name]
    }
  }
  if {![llength $best]} {
    puts "VIEW FAIL $mode: no register of $clock found"
    exit 1
  }
  lassign $best off pin
  dict set references $clock $pin
  dict set offsets $clock [expr {$off * 1000}]
  foreach corner {slow fast} {
    puts [format "VIEW %s %s %s: mean register clock arrival %.3f ns, helper's reference %.4f ns, %s %.4f ns" \
      $mode $clock $corner [mean_clock_arrival $clock $corner] [dict get $latencies $corner] $pin [pin_latency $pin $corner]]
  }
}

# ============================================================================
# Delivered file
# ============================================================================
# The text of the flow's files is kept with its comments. Their banners,
# the helper's source line and its calls give way to the named pins.
set lines {}
set rule "# [string repeat = 76]"
foreach file $inputs {
  set handle [open $file]
  set text [split [read $handle] "\n"]
  close $handle
  set ruled 0
  set position 0
  set title ""
  while {$ruled < 2 && $position < [llength $text]} {
    set line [lindex $text $position]
    if {[string match "# ====*" $line]} {
      incr ruled
    } elseif {$ruled == 1 && ![string match "*.sdc" $line]} {
      set title [string trim [regsub {^#\s*(\S.*:\s*)?} $line {}]]
    }
    incr position
  }

  while {$position < [llength $text] && [string trim [lindex $text $position]] eq ""} {
    incr position
  }

  # A later file's banner becomes a section title.
  if {[llength $lines] && $title ne ""} {
    lappend lines "" $rule "# [string toupper [string index $title 0]][string range $title 1 end]" $rule
  }
  foreach line [lrange $text $position end] {
    if {[regexp {^\s*source\s} $line]} continue
    if {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> indent variable clock]} {
      if {![dict exists $references $clock]} {
        puts "VIEW FAIL $mode: no reference register for $clock"
        exit 1
      }
      lappend lines "${indent}# Budgets of $clock count from this register's clock pin, whose arrival lies"
      lappend lines [format "%s# within %.1f ps of the signed-off reference at the slow and fast corners." \
        $indent [dict get $offsets $clock]]
      lappend lines "${indent}set $variable \[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
      continue
    }
    lappend lines $line
    if {[regexp {^set_clock_uncertainty -hold } $line]} {
      lappend lines ""
      lappend lines "# Built trees"
      lappend lines "set_propagated_clock \[all_clocks\]"
    }
  }
}

set text [string trim [join $lines "\n"]]
regsub -all {\n{3,}} $text "\n\n" text
set failures 0
foreach pattern {at_mean_arrival mean_clock_arrival {(^|\n)\s*source\s} {(^|[\s\{\["])(/|~/)[^\s\}]*}} {
  if {[regexp $pattern $text found]} {
    puts "VIEW FAIL $mode: the delivered file still holds '[string trim $found]'"
    incr failures
  }
}
if {![regexp {set_propagated_clock} $text]} {
  puts "VIEW FAIL $mode: no place found for set_propagated_clock"
  incr failures
}
if {$failures} { exit 1 }

set sources [join [lmap file $inputs { file join flow [file tail $file] }] " and "]
set output $views/mersing_exc_$mode.sdc
set handle [open $output w]
puts $handle "# ============================================================================"
puts $handle "# mersing_exc_$mode.sdc"
puts $handle "# Mode $mode constraints of the final layout"
puts $handle "# ============================================================================"
puts $handle ""
puts $handle "# Generated by scripts/views/sdc.tcl on the final database from"
puts $handle "# $sources."
puts $handle "# Time with on-chip variation and with recovery, removal and clock gating"
puts $handle "# checks enabled."
puts $handle ""
puts $handle $text
close $handle
puts "VIEW wrote mersing_exc_$mode.sdc, [llength [split $text "\n"]] lines"

# The same constraints with the port delays counted from the clock ports,
# for timing the Liberty models in a wrapper.
regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} ports
set handle [open $views/work/${mode}_ports.sdc w]
puts $handle $ports
close $handle
puts "VIEW STEP DONE"
