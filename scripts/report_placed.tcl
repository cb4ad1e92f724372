# ============================================================================
# report_placed.tcl
# Cell counts and slow-corner timing of the placed design
# ============================================================================

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ============================================================================
# Cell counts
# ============================================================================
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flip-flops 0 clock_gates 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { dict incr counts macros; continue }
  dict incr counts cells
  switch -glob $master {
    sg13g2_buf_*    { dict incr counts buffers }
    sg13g2_inv_*    { dict incr counts inverters }
    sg13g2_tie*     { dict incr counts ties }
    sg13g2_*df*     { dict incr counts flip-flops }
    sg13g2_slgcp_*  { dict incr counts clock_gates }
  }
}
puts "Placed cells"
dict for {name value} $counts { puts [format "  %-12s %8d" $name $value] }

# ============================================================================
# Timing
# ============================================================================
puts "Slack with ideal clocks and placement parasitics, over both corners"
puts [format "  setup WNS %8.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "  setup TNS %8.1f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "  hold WNS  %8.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end
