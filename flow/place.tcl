# ============================================================================
# place.tcl
# Setup repair after detailed placement
# ============================================================================

# repair_design alone leaves fanout trees of weak buffers, so the placed
# slack would say little about the RTL. One setup pass over the worst 5% of
# violating endpoints gives a figure that the RTL can be judged by, and the
# tree stage repairs again.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns 5 -skip_last_gasp

# ============================================================================
# Buffer chains
# ============================================================================
# repair_timing can string dozens of single-load rebuffer cells in series
# on one path, which only add delay. Remove every rebuffer that another
# rebuffer drives and that drives one cell. remove_buffers strips every
# buffer when given no name, so it runs only on a non-empty list.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  set loads [llength [lsearch -all [lmap iterm [$output getITerms] {$iterm isInputSignal}] 1]]
  if {$loads == 1 && ![llength [$output getBTerms]] && [string match rebuffer* $driver]} {
    lappend chained [$inst getName]
  }
}
utl::info FLW 920 "removing [llength $chained] chained rebuffer cells"
if {[llength $chained]} {
  remove_buffers {*}$chained
}

detailed_placement
estimate_parasitics -placement

# Repair leaves its new buffers off the supply nets.
global_connect
