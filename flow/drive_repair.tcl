# ============================================================================
# drive_repair.tcl
# Stronger drivers for nets overloaded by their routed wires
# ============================================================================

# repair_design estimates each net along its Steiner tree, so a net routed
# round a macro row keeps the driver that its straight line needs (r22
# revision A: sg13g2_o21ai_1 at 241 fF and 3.56 ns, SRAM read data pins at
# 79 fF against 64 fF; revision B: sg13g2_nand3b_1 at 303 fF and 3.13 ns
# on the BIST select path). These drivers are found on the extracted
# parasitics instead. A buffer or inverter is raised to drive strength 8,
# and any other driver gets a buffer beside its output pin that takes over
# all its loads. Setup repair then runs without buffer removal, since it
# sees the new nets without wires and would take these buffers out again.
set drive_slew_limit 1.0

# pins over a slew or capacitance limit, as the timer lists them
proc ::drive_repair_violators {} {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^max (slew|capacitance)$} $line] || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit} $line]} continue
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      utl::error FLW 960 "unread line in the slew and capacitance report: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc ::drive_repair_driver {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} { return $other }
  }
  return ""
}

# drivers of the violating pins and every output over the slew bound
set block [ord::get_db_block]
set drivers [dict create]
set violating_pins [drive_repair_violators]

# A macro input's slew limit falls from 0.595 ns at slow to 0.476 ns at
# typical, while the slew of a long wire falls only with its RC, so such a
# pin misses first at typical, which the ECO does not time (r22: two
# BIST_EN pins of gain_ram3). Macro inputs are held to the typical limit.
set macro_slew_limit 0.476
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin slew_max] > $macro_slew_limit} {
      lappend violating_pins [get_full_name $pin]
    }
  }
}

# The timer does not list a pin less than about 1 fF over its capacitance
# limit as a violator, while sign-off does (r24: gain_ram3 B_DOUT[12] at
# 64.77 fF against 64 fF). Memory outputs are held to 90% of that limit.
set macro_cap_limit 57.6e-15
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [$net capacitance [sta::cmd_scene] max] > $macro_cap_limit} {
      lappend violating_pins [get_full_name $pin]
    }
  }
}
set violating_pins [lsort -unique $violating_pins]
foreach name $violating_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set driver [drive_repair_driver $pin]
  if {$driver ne ""} { dict set drivers [get_full_name $driver] $driver }
}
set violators [dict size $drivers]
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[get_property $pin slew_max] > $drive_slew_limit} {
      dict set drivers [get_full_name $pin] $pin
    }
  }
}

set resized 0
set strongest_drivers [dict create]
set buffered 0
set serial 0
dict for {name pin} $drivers {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set cell [[$inst getMaster] getName]
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || [regexp {^sg13g2_(slgcp|dlygate)} $cell]} continue

  if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $cell -> kind strength] && $strength < 8} {
    replace_cell [get_full_name [$pin instance]] sg13g2_${kind}_8
    incr resized
    continue
  }
  if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
    dict set strongest_drivers $name 1
    continue
  }

  # the buffer starts at the driver pin and is legalized with the ECO's cells
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set buffer_cell [expr {[[$inst getMaster] isBlock] ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
  set id [incr serial]
  set inserted [insert_buffer -buffer_cell $buffer_cell -net $net -buffer_name drive_$id -net_name drive_${id}_net]
  if {$inserted eq ""} {
    utl::error FLW 961 "no buffer inserted after $name"
  }
  set buffer [$block findInst [get_full_name $inserted]]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr buffered
}
utl::info FLW 962 "[dict size $drivers] overloaded drivers ($violators at a limit): $resized resized, $buffered buffered,\
  [dict size $strongest_drivers] already strongest"

# Behind a driver that is already strongest, the resistance of a long route
# still slows the edge at its far pins (r23 revision B: gain_ram2 BIST_BM
# bits 13 and 14 at 0.70 ns behind an sg13g2_buf_8). Those pins get a
# buffer of their own at their centre.
set far_loads [dict create]
foreach name $violating_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  set driver [drive_repair_driver $pin]
  if {$driver ne "" && [dict exists $strongest_drivers [get_full_name $driver]]} {
    dict lappend far_loads [get_full_name $driver] $pin
  }
}
dict for {name loads} $far_loads {
  set x 0
  set y 0
  foreach load $loads {
    set box [[sta::sta_to_db_pin $load] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set id [incr serial]
  set inserted [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name drive_$id -net_name drive_${id}_net]
  if {$inserted eq ""} {
    utl::error FLW 966 "no buffer inserted before the far loads of $name"
  }
  set buffer [$block findInst [get_full_name $inserted]]
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 967 "[llength $loads] far loads of $name buffered by drive_$id"
}
