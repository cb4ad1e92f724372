# ============================================================================
# cts_repair.tcl
# SRAM clock buffers and timing repair after the tree
# ============================================================================

# ============================================================================
# SRAM clock pins
# ============================================================================
# Each macro clock pin gets a buffer of its own after the tree. The macros'
# input hold, up to 1.0 ns at the slow corner, is met by hold repair on
# their input pins. A later macro clock would cover it at once, but would
# take the same time from the 1P macro's read path, which has about 1 ns
# for its wire and the even and odd select (r21).
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set buffered 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} continue
  foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set name [$inst getName]
    set base "[string map {/ _ . _ \\ {} \[ _ \] _} $name]_$pin"
    set inserted [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins "$name/$pin"] \
      -buffer_name ${base}_drive -net_name ${base}_late]
    if {$inserted eq ""} {
      utl::error FLW 944 "no clock buffer inserted at $name/$pin"
    }
    incr buffered
  }
}
utl::info FLW 945 "buffered $buffered SRAM clock pins"

# ============================================================================
# Distant leaf sinks
# ============================================================================
source [file join [file dirname [info script]] clock_leaves.tcl]

# ============================================================================
# Constraints with the tree
# ============================================================================
# Port budgets count from the mean clock arrival at the registers, which
# the SDC reads only once the tree is built.
set ::clock_tree_built 1
source $::env(MERSING_SDC)
estimate_parasitics -placement

# ============================================================================
# Unit gate balance
# ============================================================================
source [file join [file dirname [info script]] gate_balance.tcl]
estimate_parasitics -placement
source $::env(MERSING_SDC)
estimate_parasitics -placement

# ============================================================================
# clk_axi insertion delay
# ============================================================================
# The clk_axi tree holds about 100 flip-flops and comes out over 2 ns
# shorter than the clk tree, so every path between the clocks would carry
# that skew. Delay cells between the clk_axi port and its tree bring its
# mean insertion delay at the slow corner to within about 0.2 ns of clk's.
# The delays are nominal slow-corner figures of each cell.
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival clk_axi slow]}]
set added {}
foreach {cell delay} {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd1_1 0.35} {
  while {$gap > 0.6 * $delay} {
    insert_buffer -buffer_cell $cell -net clk_axi -buffer_name clk_axi_delay -net_name clk_axi_delayed
    set gap [expr {$gap - $delay}]
    lappend added $cell
  }
}
utl::info FLW 946 "clk_axi delayed by [llength $added] cells ([join $added { }])"
estimate_parasitics -placement
source $::env(MERSING_SDC)
estimate_parasitics -placement
utl::info FLW 947 [format "mean insertion at slow: clk %.3f ns, clk_axi %.3f ns" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk_axi slow]]

# ============================================================================
# Long wires
# ============================================================================
# Long nets are buffered here, before global routing, so that the router
# places every repeater's wires in one pass with the rest. Buffered on the
# routed design, about 4,400 nets were routed again incrementally and the
# crossing nets among them went round the ends of the middle gain row
# (r21, first ECO round: 512 detoured nets, -7.33 ns). The length is the
# ECO's, 400 um, about 0.27 ns buffered at the slow corner.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 400
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================
# Setup first, then the chains that it strung are removed and setup is
# repaired again before hold.
source [file join [file dirname [info script]] buffer_chains.tcl]
repair_timing_helper -setup
if {[remove_buffer_chains]} {
  estimate_parasitics -placement
  repair_timing_helper -setup
  remove_buffer_chains
  estimate_parasitics -placement
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
