# ============================================================================
# mersing_exc_clear_arcs.sdc
# Reset assertion exceptions through flip-flop clear arcs
# ============================================================================

# Read by scripts/clear_arcs.tcl after the functional constraints, with the
# preset and clear arcs of the flip-flops enabled. The flow and the sign-off
# do not read it. Resets are found by query, from the flip-flop that drives
# each tree of RESET_B pins.

# ============================================================================
# Reset trees
# ============================================================================
set reset_pins      [get_pins -quiet -of_objects [all_registers -edge_triggered -cells] -filter "name == RESET_B"]
set reset_pin_names [dict create]
foreach pin $reset_pins {
  dict set reset_pin_names [get_full_name $pin] {}
}

# reset_tree($root): RESET_B pins that the root flip-flop reaches through
# combinational cells, with the reset trace stopping at every register.
array unset reset_tree
foreach start [get_fanin -to $reset_pins -startpoints_only -flat] {
  if {![get_property $start is_register_clock]} {
    continue
  }
  set root    [get_cells -of_objects $start]
  set outputs [get_pins -of_objects $root -filter "direction == output"]
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    if {[dict exists $reset_pin_names [get_full_name $end]]} {
      lappend reset_tree([get_full_name $root]) $end
    }
  }
}

# ============================================================================
# Exception 1, flip-flops of the same reset tree
# ============================================================================
# A clear arc of one flip-flop that ends at the data or scan pins of another
# flip-flop of the same tree is false at setup and hold. The other flip-flop
# is cleared from the same clock edge and stays in reset, ignoring D, for at
# least the specification's minimum reset length.
foreach root [array names reset_tree] {
  set cleared [get_cells -of_objects $reset_tree($root)]
  set inputs  [concat \
    [get_pins -quiet -of_objects $cleared -filter "name == D"] \
    [get_pins -quiet -of_objects $cleared -filter "name == SCD"] \
    [get_pins -quiet -of_objects $cleared -filter "name == SCE"]]
  set_false_path -through $reset_tree($root) -to $inputs
}

# ============================================================================
# Exception 2, macro ports disabled by their MEN pin
# ============================================================================
# Where a flip-flop of a reset tree drives a macro port's MEN pin, the clear
# arcs of that tree to the port's address, data, mask, WEN and REN pins are
# false at setup. MEN is low from the next clock edge on and the macro
# ignores the other pins while it is low. With the BIST enable high the macro
# takes every pin from the BIST side, so the argument holds either way.
# Hold stays timed, because at the edge that starts the reset the macro may
# still be in an access. scripts/clear_arcs.tcl checks for each port that
# the cleared value of the flip-flop forces MEN low and that the MEN clear
# path itself is timed.
foreach macro [get_cells -filter "is_memory == 1"] {
  foreach men [get_pins -of_objects $macro -filter "direction == input"] {
    if {![regexp {^([A-Z])_MEN$} [get_property $men name] -> port]} {
      continue
    }
    set held {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[regexp "^${port}_(ADDR|DIN|BM)\\\[|^${port}_(WEN|REN)\$" [get_property $pin name]]} {
        lappend held $pin
      }
    }
    foreach start [get_fanin -to $men -startpoints_only -flat] {
      if {![get_property $start is_register_clock]} {
        continue
      }
      set reset_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name == RESET_B"]
      foreach root [array names reset_tree] {
        if {[llength $held] && $reset_pin in $reset_tree($root)} {
          set_false_path -setup -through $reset_tree($root) -to $held
        }
      }
    }
  }
}
