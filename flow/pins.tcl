# ============================================================================
# pins.tcl
# Pin placement by edge from the macro rows
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_uy [expr {[[$block getDieArea] yMax] / double($dbu)}]

# ============================================================================
# Macro rows
# ============================================================================
# Pin heights follow the rows placed by macros.tcl, which lie at the same
# coordinates in both revisions, so east pins keep their heights.
set gain_rows    {}
set capture_rows {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend gain_rows    [$inst getBBox] }
    RM_IHPSG13_1P_512x32_c2_bm_bist { lappend capture_rows [$inst getBBox] }
  }
}

proc edge_of {boxes method pick} {
  set values [lmap box $boxes {expr {[$box $method] / double([[ord::get_db_block] getDbUnitsPerMicron])}}]
  return [tcl::mathfunc::$pick {*}$values]
}

set gain_west      [edge_of $gain_rows xMin min]
set gain_north_low [edge_of $gain_rows yMin max]
set gain_south_top [edge_of $gain_rows yMax min]
set capture_top    [edge_of $capture_rows yMax max]
set capture_west   [edge_of $capture_rows xMin min]
set capture_east   [edge_of $capture_rows xMax max]

# ============================================================================
# Placement along an edge
# ============================================================================
# Pins are spread evenly from 'from' to 'to' along the edge, south to north
# on the west and east edges and west to east on the north and south edges.
proc place_edge {edge names from to} {
  set block  [ord::get_db_block]
  set die_ux [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set die_uy [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set position $from
  foreach name $names {
    switch $edge {
      west  { set layer Metal3; set location [list 0.0 $position] }
      east  { set layer Metal3; set location [list $die_ux $position] }
      north { set layer Metal4; set location [list $position $die_uy] }
      south { set layer Metal4; set location [list $position 0.0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc ports {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# ============================================================================
# West: symbol input at the centre, AXI4-Lite below it
# ============================================================================
# Both interfaces end in the band between the capture row and the middle
# gain row, where the filter and the host interface are placed.
set axi [ports s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*]

place_edge west [ports sym_valid sym_data* sym_ready] \
  [expr {0.46 * $die_uy}] [expr {0.49 * $die_uy}]
place_edge west $axi \
  [expr {0.20 * $die_uy}] [expr {0.44 * $die_uy}]

# ============================================================================
# East: DAC in the gain-table channel, feedback in the middle band
# ============================================================================
set channel_margin 40.0
place_edge east [ports dac_valid dac_ready dac_i* dac_q*] \
  [expr {$gain_south_top + $channel_margin}] [expr {$gain_north_low - $channel_margin}]

set band_margin 60.0
place_edge east [ports fb_valid fb_i* fb_q*] \
  [expr {$capture_top + $band_margin}] [expr {[edge_of $gain_rows yMin min] - $band_margin}]

# ============================================================================
# North: clocks, resets and scan, west of the gain tables
# ============================================================================
place_edge north [ports scan_in* scan_en test_mode clk_axi rst_axi_n clk rst_n scan_out*] \
  40.0 [expr {$gain_west - 40.0}]

# ============================================================================
# South: memory BIST below the capture row
# ============================================================================
place_edge south [ports bist_en bist_select* bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm* bist_dout*] \
  [expr {$capture_west + 20.0}] [expr {$capture_east - 20.0}]
