# ============================================================================
# wrapper.tcl
# Timing model in a wrapper against flat timing
# ============================================================================

source [file join [file dirname [info script]] port_timing.tcl]
set views  $::env(VIEWS_DIR)
set corner $::env(CORNER)
set name   [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set model_lib [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$views/mersing_exc_$name.lib"}]
set slacks    [expr {[info exists ::env(MODEL_SLACKS)] ? $::env(MODEL_SLACKS) : "$views/work/model_$corner.txt"}]
source $views/work/libraries.tcl

# ============================================================================
# Wrapper netlist
# ============================================================================
# The wrapper has the block's ports under the same names, so the block's
# own constraints apply to it unchanged.
set file [open $views/mersing_exc.v]
set header [lindex [regexp -inline {module mersing_exc \(.*?\);(.*?)\n\s*(?:wire|sg13g2_|RM_|endmodule)} [read $file]] 1]
close $file
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+((?:\[\d+:\d+\]\s+)?)(\S+);} $header]
set ports {}
set body {}
foreach {line direction range port} $declarations {
  lappend ports $port
  lappend body "  $direction $range$port;"
}
if {![llength $ports]} {
  puts "VIEW FAIL no port declarations found in mersing_exc.v"
  exit 1
}
set connections [lmap port $ports {format ".%s(%s)" $port $port}]
set wrapper $views/work/wrapper_$corner.v
set file [open $wrapper w]
puts $file "module mersing_exc_wrapper ([join $ports {, }]);"
puts $file [join $body "\n"]
puts $file "  mersing_exc u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

# ============================================================================
# Model and constraints
# ============================================================================
# The kit's libraries stay loaded for the drivers that the constraints name.
foreach lib $libraries($corner) {
  read_liberty $lib
}
read_liberty $model_lib
read_verilog $wrapper
link_design mersing_exc_wrapper
puts "VIEW read [file tail $model_lib] in a wrapper of [llength $ports] ports"

read_sdc $views/work/func_ports.sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
write_port_slacks $slacks
if {![info exists ::env(COMPARE)]} {
  puts "VIEW STEP DONE"
  exit 0
}

# ============================================================================
# Comparison by port group
# ============================================================================
# The difference is the model's slack less the flat slack, so a positive
# figure is a model that is optimistic at that port. The model may give
# away up to the allowance, never more than the tolerance.
set tolerance 0.010
set allowance 0.100
lassign [read_port_slacks $views/work/flat_$corner.txt] flat directions
lassign [read_port_slacks $slacks] model model_directions
set groups {sym_ s_axi_ dac_ fb_ bist_ scan_ rst_}
set failures 0
set optimistic {}
set pessimistic {}

# The asynchronous resets carry no arc in the model. Their bound stands
# in the integration notes. In the wrapper, the bound ends at the model's
# pin, with no clock.
proc async {port} {
  return [expr {$port in {rst_n rst_axi_n}}]
}

dict for {port direction} $directions {
  if {![dict exists $model_directions $port] && ![async $port]} {
    puts "VIEW FAIL $port has no timed path in the model"
    incr failures
    continue
  }
  if {[dict exists $model_directions $port] && [dict get $model_directions $port] ne $direction} {
    puts "VIEW FAIL $port is $direction in the netlist and [dict get $model_directions $port] in the model"
    incr failures
  }
}

set group_of {}
dict for {port timings} $flat {
  set group other
  foreach prefix $groups {
    if {[string match $prefix* $port]} { set group $prefix }
  }
  if {[async $port]} {
    if {[dict exists $model $port]} {
      dict for {key slack} [dict get $model $port] {
        if {[lindex $key 2] ne "none"} {
          puts "VIEW FAIL $port has an arc to [lindex $key 2] in the model"
          incr failures
        }
      }
    }
    dict for {key slack} $timings {
      lassign $key check edge clock
      puts [format "VIEW   %-9s %-5s %-4s %-7s flat slack %8.3f, no arc in the model" $port $check $edge $clock $slack]
    }
    continue
  }
  dict for {key flat_slack} $timings {
    lassign $key check edge clock
    if {![dict exists $model $port $key]} {
      puts "VIEW FAIL $port $check $edge $clock: flat slack $flat_slack, untimed in the model"
      incr failures
      continue
    }
    set model_slack [dict get $model $port $key]
    set difference [expr {$model_slack - $flat_slack}]
    set label [expr {[dict get $directions $port] eq "input" ? "input $check" : \
      ($check eq "setup" ? "output latest" : "output earliest")}]
    set entry [list $difference $port $edge $clock $flat_slack $model_slack]
    set slot $group,$label
    if {![dict exists $optimistic $slot] || $difference > [lindex [dict get $optimistic $slot] 0]} {
      dict set optimistic $slot $entry
    }
    if {![dict exists $pessimistic $slot] || $difference < [lindex [dict get $pessimistic $slot] 0]} {
      dict set pessimistic $slot $entry
    }
    if {$difference > $tolerance || $difference < -$allowance} {
      puts [format "VIEW FAIL %s %s %s %s: model slack %.3f, flat slack %.3f, difference %+.3f ns" \
        $port $label $edge $clock $model_slack $flat_slack $difference]
      incr failures
    }
  }
}
dict for {port timings} $model {
  dict for {key slack} $timings {
    if {![dict exists $flat $port $key] && ![async $port]} {
      puts "VIEW FAIL $port [join $key]: model slack $slack, untimed in the flat timing"
      incr failures
    }
  }
}

puts "VIEW model against flat at $name, model slack less flat slack (ns),"
puts "VIEW at most +$tolerance (optimistic) and at least -$allowance (pessimistic):"
puts [format "VIEW   %-7s %-15s %8s  %-16s %8s  %-16s" group check most port least port]
foreach prefix [concat $groups other] {
  foreach label {"input setup" "input hold" "output latest" "output earliest"} {
    if {![dict exists $optimistic $prefix,$label]} continue
    set high [dict get $optimistic $prefix,$label]
    set low  [dict get $pessimistic $prefix,$label]
    puts [format "VIEW   %-7s %-15s %+8.3f  %-16s %+8.3f  %-16s" $prefix $label \
      [lindex $high 0] [lindex $high 1] [lindex $low 0] [lindex $low 1]]
  }
}

# The block's own interfaces must be timed in both.
foreach prefix {sym_ s_axi_ dac_ fb_ bist_} {
  if {![llength [dict keys $optimistic $prefix,*]]} {
    puts "VIEW FAIL no port of $prefix is timed"
    incr failures
  }
}

if {$failures} {
  puts "VIEW FAIL [file tail $model_lib]: $failures differences beyond the bounds"
  exit 1
}
puts "VIEW STEP DONE"
