# ============================================================================
# readback.tcl
# Delivered constraints read on the views alone
# ============================================================================

source [file join [file dirname [info script]] port_timing.tcl]
set views  $::env(VIEWS_DIR)
set mode   $::env(MODE)
set corner $::env(CORNER)
set name   [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sdc    $views/mersing_exc_$mode.sdc
source $views/work/libraries.tcl

# ============================================================================
# Stand-alone text
# ============================================================================
# The file must not reach outside itself: no source, no path of a build
# machine, no environment.
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set failures 0
set number 0
foreach line $lines {
  incr number
  set code [regsub {#.*$} $line {}]
  if {[regexp {(^|[;\[])\s*source\s} $code]} {
    puts "VIEW FAIL [file tail $sdc]: line $number sources a file: [string trim $line]"
    incr failures
  }
  if {[regexp {(^|[\s\{\["])(/|~/)[^\s\}\]]*} $code path] || [regexp {\$(::)?env\(} $code path]} {
    puts "VIEW FAIL [file tail $sdc]: line $number names [string trim $path]"
    incr failures
  }
}
if {$failures} { exit 1 }

# ============================================================================
# Views and constraints
# ============================================================================
foreach lib $libraries($corner) {
  read_liberty $lib
}
read_verilog $views/mersing_exc.v
link_design mersing_exc
read_sdc $sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $views/mersing_exc_$name.spef
write_port_slacks $views/work/readback_${mode}_$corner.txt

# ============================================================================
# Against the flow's files
# ============================================================================
set tolerance 0.005
lassign [read_port_slacks $views/work/signed_${mode}_$corner.txt] signed
lassign [read_port_slacks $views/work/readback_${mode}_$corner.txt] delivered
set worst 0.0
set where none
set compared 0
foreach {one other label} [list $signed $delivered "the delivered file" $delivered $signed "the flow's files"] {
  dict for {port timings} $one {
    dict for {key slack} $timings {
      if {![dict exists $other $port $key]} {
        puts "VIEW FAIL $port [join $key]: slack $slack, untimed under $label"
        incr failures
      }
    }
  }
}
dict for {port timings} $signed {
  dict for {key slack} $timings {
    if {![dict exists $delivered $port $key]} continue
    set difference [expr {[dict get $delivered $port $key] - $slack}]
    incr compared
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set where "$port [join $key]"
    }
    if {abs($difference) > $tolerance} {
      puts [format "VIEW FAIL %s %s: %.4f under the delivered file, %.4f under the flow's files" \
        $port [join $key] [dict get $delivered $port $key] $slack]
      incr failures
    }
  }
}
puts [format "VIEW %s %s: %d port timings, largest difference %+.4f ns (%s), tolerance %.3f ns" \
  [file tail $sdc] $name $compared $worst $where $tolerance]
if {$compared == 0} {
  puts "VIEW FAIL no port timing compared"
  incr failures
}
if {$failures} { exit 1 }
puts "VIEW STEP DONE"
