# ============================================================================
# verdict.tcl
# Pass, fail and open results of the project's checks
# ============================================================================

# A miss that signoff/pending lists under the check's own key (a key without
# a colon) is printed as open and does not fail the run. A listed key that
# passes fails, so that the row is removed.
set ::pending  {}
set ::failures 0

if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    set key [lindex [regexp -inline {^\S+} [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key] && [string first : $key] < 0} {
      lappend ::pending $key
    }
  }
  close $file
}

proc verdict {key what items} {
  set listed [expr {$key in $::pending}]
  if {![llength $items]} {
    if {$listed} {
      incr ::failures
      puts "FAIL $key: $what, and signoff/pending still lists it"
    } else {
      puts "PASS $key: $what (0)"
    }
    return
  }
  if {$listed} {
    puts "OPEN $key: $what ([llength $items])"
  } else {
    incr ::failures
    puts "FAIL $key: $what ([llength $items])"
  }
  foreach item [lrange $items 0 19] { puts "  $item" }
  if {[llength $items] > 20} { puts "  ..." }
}

proc finish {name} {
  puts "$::failures failed checks in $name"
  exit [expr {$::failures > 0}]
}
