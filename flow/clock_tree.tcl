# ============================================================================
# clock_tree.tcl
# Root of the clk tree ahead of clock tree synthesis
# ============================================================================

# The unit clock gates hang directly on the clk port net. Every other clk
# sink moves behind one buffer at its centroid, so the tree builder gives
# the root net only the gates and that buffer, and the gates sit right
# below the root buffers.
set block [ord::get_db_block]
set net   [[$block findBTerm clk] getNet]

set gates {}
set free  {}
set sum_x 0
set sum_y 0
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
    continue
  }
  lappend free "[$inst getName]/[[$iterm getMTerm] getName]"
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}

if {[llength $gates] != 8} {
  utl::error FLW 940 "expected 8 unit clock gates on clk, found [llength $gates]"
}

set dbu [$block getDbUnitsPerMicron]
set centre [list [expr {$sum_x / [llength $free] / double($dbu)}] \
                 [expr {$sum_y / [llength $free] / double($dbu)}]]

insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
  -load_pins [get_pins $free] -location $centre \
  -buffer_name clk_free_root -net_name clk_free

utl::info FLW 941 "clk root: [llength $gates] clock gates and clk_free_root with [llength $free] sinks"
