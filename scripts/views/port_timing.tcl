# ============================================================================
# port_timing.tcl
# Port slacks by check, edge and clock, and clock pin latency
# ============================================================================

# A port's slack is that of its worst path from or to it, for each
# transition at the port and each clock of the block's register at the far
# end (capturing an input, launching an output), so two sessions with equal
# port constraints differ only where the block's timing differs. An untimed
# combination has no line. Clock ports are left out.
proc write_port_slacks {path {corner ""}} {
  set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set file [open $path w]
  foreach port [get_ports *] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "from" : "to"}]
    set far  [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]
    foreach {path_delay check} {max setup min hold} {
      foreach edge {rise fall} {
        set worst {}
        foreach path [find_timing_paths -${edge}_$side $port -path_delay $path_delay {*}$scene \
                        -group_path_count 1 -endpoint_path_count 1] {
          set clock [get_property $path $far]
          set clock [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
          set slack [get_property $path slack]
          if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
          }
        }
        dict for {clock slack} $worst {
          puts $file [list [get_full_name $port] $direction $check $edge $clock $slack]
        }
      }
    }
  }
  close $file
}

# {port {check edge clock} slack ...} and {port direction}
proc read_port_slacks {path} {
  if {![file exists $path]} {
    error "no port slacks in $path"
  }
  set file [open $path]
  set slacks {}
  set directions {}
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 6 || ![string is double -strict [lindex $line 5]]} {
      error "unreadable line in $path: $line"
    }
    lassign $line port direction check edge clock slack
    dict set slacks $port [list $check $edge $clock] $slack
    dict set directions $port $direction
  }
  close $file
  return [list $slacks $directions]
}

# Rising clock arrival at a register's clock pin at one corner (any corner
# when empty), midway between early and late, in ns. The arrivals must be
# up to date.
proc pin_latency {pin {corner ""}} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^} [$path tag] -> path_corner] && $corner in [list "" $path_corner]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no rising clock arrival at $pin at corner $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}
