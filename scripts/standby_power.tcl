# ============================================================================
# standby_power.tcl
# Power of one activity window, by group
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set out      $::env(POWER_OUT)

# ============================================================================
# Libraries and design
# ============================================================================
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}

if {$::env(POWER_DB) ne ""} {
  read_db $::env(POWER_DB)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram/lef/$macro.lef
  }
  read_verilog $::env(POWER_NETLIST)
  link_design mersing_exc
}

# The netlist has a clock tree when the clk port drives buffers alone.
set clock_tree 1
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {![string match {sg13g2_buf_*} [get_property [$pin instance] ref_name]]} {
    set clock_tree 0
  }
}
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)

# ============================================================================
# Parasitics
# ============================================================================
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics extracted
} elseif {!$::env(POWER_ESTIMATE)} {
  error "no SPEF and no estimate asked for"
} elseif {$::env(POWER_DB) ne ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimate from placement"
} else {
  set parasitics "estimate, pin capacitance only"
}

# ============================================================================
# Activity
# ============================================================================
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

set pins 0
set unannotated -1
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    incr pins $count
    if {$origin eq "unannotated"} {
      set unannotated $count
    }
  } elseif {[string trim $line] ne ""} {
    error "unread line in the annotation report: $line"
  }
}
if {$pins == 0 || $unannotated < 0} {
  error "the annotation report gives no pin counts"
}

# ============================================================================
# Groups
# ============================================================================
# Each flip-flop and clock tree buffer is put with the clock gate or port
# that its clock comes from.
proc clock_source {net} {
  global source_of tree_cells
  set name [get_full_name $net]
  if {[info exists source_of($name)]} {
    return $source_of($name)
  }
  set ports [get_ports -quiet -of_objects $net]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $ports] > 0} {
    set found [get_full_name [lindex $ports 0]]
  } elseif {[llength $drivers] != 1} {
    set found "undriven"
  } else {
    set inst [[lindex $drivers 0] instance]
    set cell [get_property $inst ref_name]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
      set input [get_pins -of_objects $inst -filter "direction == input"]
      set found [clock_source [[lindex $input 0] net]]
      set tree_cells([get_full_name $inst]) $found
    } elseif {[regexp {u_gate_([a-z]+)} [get_full_name $inst] -> unit]} {
      set found "gate $unit"
    } else {
      set found [get_full_name $inst]
    }
  }
  set source_of($name) $found
  return $found
}

foreach inst [get_cells -filter "ref_name =~ sg13g2_slgcp*" *] {
  clock_source [[get_pins -of_objects $inst -filter "lib_pin_name == CLK"] net]
}

foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[string match {RM_*} [get_property $inst ref_name]]} {
    continue
  }
  set group_of([get_full_name $inst]) "flip-flops, [clock_source [$pin net]]"
}

foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match {RM_*} $cell]} {
    set group_of($name) "SRAM macros"
  } elseif {[string match {sg13g2_slgcp*} $cell]} {
    set group_of($name) "clock gates"
  } elseif {[info exists tree_cells($name)]} {
    set group_of($name) "clock tree, $tree_cells($name)"
  } elseif {![info exists group_of($name)]} {
    set group_of($name) "other cells"
  }
}

# Dummy loads of the clock tree hang on its nets with their outputs open,
# so they join the tree above them.
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {$group_of($name) ne "other cells"} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set net [$pin net]
    if {$net ne "NULL" && [info exists source_of([get_full_name $net])]} {
      set group_of($name) "clock tree, $source_of([get_full_name $net])"
    }
  }
}

# ============================================================================
# Power
# ============================================================================
set scene [sta::cmd_scene]
report_power > $out.report

set total [lindex [sta::design_power $scene] 3]
set sram_total 0.0
set macro_count 0
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst $scene] 3]
  set name  [get_full_name $inst]
  set group $group_of($name)
  if {$group eq "SRAM macros"} {
    set sram_total [expr {$sram_total + $power}]
    incr macro_count
  }
  if {![info exists group_power($group)]} {
    set group_power($group) 0.0
    set group_cells($group) 0
  }
  set group_power($group) [expr {$group_power($group) + $power}]
  incr group_cells($group)
  if {$group ne "SRAM macros"} {
    lappend ranked [list $power $name [get_property $inst ref_name]]
  }
}
if {$macro_count != 8} {
  error "expected 8 SRAM macros, found $macro_count"
}

set stdcell [expr {$total - $sram_total}]
set sum 0.0
foreach group [array names group_power] {
  if {$group ne "SRAM macros"} {
    set sum [expr {$sum + $group_power($group)}]
  }
}
if {abs($sum - $stdcell) > 1e-3 * $stdcell} {
  error "instance powers add up to [expr {$sum * 1e3}] mW against [expr {$stdcell * 1e3}] mW"
}

set file [open $out.power w]
puts $file "parasitics\t$parasitics"
puts $file "clock_tree\t$clock_tree"
puts $file "total_mw\t[format %.6f [expr {$total * 1e3}]]"
puts $file "sram_mw\t[format %.6f [expr {$sram_total * 1e3}]]"
puts $file "stdcell_mw\t[format %.6f [expr {$stdcell * 1e3}]]"
puts $file "pins\t$pins"
puts $file "unannotated\t$unannotated"
puts $file "annotated_pct\t[format %.2f [expr {100.0 * ($pins - $unannotated) / $pins}]]"
foreach group [lsort [array names group_power]] {
  puts $file "group\t$group\t$group_cells($group)\t[format %.6f [expr {$group_power($group) * 1e3}]]"
}
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
  lassign $entry power name cell
  puts $file "top\t$name\t$cell\t[format %.6f [expr {$power * 1e3}]]"
}
puts $file "done"
close $file
