# ============================================================================
# mersing_exc.toml
# Sign-off configuration of mersing_exc, revision A
# ============================================================================

include = "signoff/mersing_exc.limits.toml"
design  = "design.json"

# About 65,000 cells and eight macros on 3.3 mm2: every tool gets three
# times its default time-out.
patience = 3

# clk_axi is clk divided by two in the chip, with rising edges aligned.
related_clocks = [["clk", "clk_axi"]]

# Release 1.2 is the delay-event ECO on release 1.1's layout, so the final
# database is the ECO's and equivalence is proved against the synthesis of
# the new RTL.
[files]
synth = "build/flow/results/ihp-sg13g2/mersing_exc/eco/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/mersing_exc/eco/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/mersing_exc/eco/6_final.gds"

# ============================================================================
# Release 1.1
# ============================================================================
# The ECO keeps release 1.1's placement, pins and outline. The patch
# removes the gates of the cones that it replaces.
[frozen]
start = "build/flow/results/ihp-sg13g2/mersing_exc/base/6_final.odb"
keep  = ["placement", "pins", "pin_order", "outline"]
# The removed cells are those of the patch record (eco_patch_cells.txt)
# of revision A's ECO. A base cell that a repair resizes stays in place.
except = [
  # gates of the replaced STATUS read cones of response_data[5] to [9]
  "_215021_", "_215023_", "_215025_", "_215026_", "_215028_",
  "_215030_", "_215031_", "_215033_", "_215035_", "_215036_",
  "_215037_", "_215039_", "_215041_", "_215043_", "_215045_",
  "_215049_", "_215051_", "_215052_", "_215055_", "_215060_",
  "_215061_", "_215063_", "_215065_", "_215069_", "_215071_",
  "_215072_", "_215075_", "_215076_", "_215078_", "_215082_",
  "_215083_", "_215091_", "_215101_", "_215103_", "_215105_",
  "_215106_", "_215108_", "_215113_", "_215117_", "_215121_",
  "_215126_", "_215127_", "_215130_", "_215134_", "_215137_",
  "_215138_", "_215140_", "_215143_", "_215145_", "_215147_",
  "_215149_", "_215150_", "_215152_", "_215154_", "_215158_",
  "_215162_", "_215166_", "_215167_", "_215169_", "_215171_",
  "_215172_", "_215176_", "_215177_", "_215179_", "_215181_",
  "_215184_", "_215187_", "_215189_", "_215190_", "_215192_",
  "_215194_",
  # repair buffers and hold cells that only those cones used
  "drive_15235484", "drive_15335485", "drive_15435486", "hold35933", "wire31834"
]
reason = "the patch replaces the read cones of the five STATUS and ID bits that change and removes the gates and repair cells left without loads"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/mersing_exc_func.sdc", "flow/mersing_exc_func_static.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/mersing_exc_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ============================================================================
# Port budgets of the project's own ports
# ============================================================================
[[timing.port]]
name      = ["bist_*", "scan_en", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 3.5]

[[timing.port]]
name      = ["bist_dout*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 3.5]

# ============================================================================
# Drivers and loads
# ============================================================================
[[timing.port]]
name   = ["clk", "clk_axi"]
modes  = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name    = ["dac_*"]
modes   = ["func", "shift"]
driver  = "sg13g2_buf_4"
load_ff = 60.0

[[timing.port]]
name    = ["s_axi_*"]
modes   = ["func", "shift"]
driver  = "sg13g2_buf_4"
load_ff = 40.0

[[timing.port]]
name    = ["sym_*", "fb_*", "bist_*", "scan_*", "test_mode", "rst_n", "rst_axi_n"]
modes   = ["func", "shift"]
driver  = "sg13g2_buf_4"
load_ff = 25.0

# ============================================================================
# Shift budgets
# ============================================================================
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ============================================================================
# Scan and clock-domain crossings
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "rst_axi_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each released through two flip-flops of its own clock"


# ============================================================================
# Layout decks
# ============================================================================
# The kit's extra DRC rules ran for over 70 minutes on r13 without ending
# (the main rules took 12 minutes and found nothing). They are left out, as
# at a release of over 10,000 cells.
[decks]
extra_rules = false

# ============================================================================
# Netlist structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose low response bit is 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and table word is 32 bits wide and word aligned, so the byte offset is not decoded"

# ============================================================================
# Faults of the project's own checks
# ============================================================================
[[fault]]
name    = "sdc_unmatched"
patch   = "scripts/faults/sdc_unmatched.patch"
command = "make check-placed"
says    = "FAIL placed_sdc"
needs   = ["build/flow/results/ihp-sg13g2/mersing_exc/base/3_place.odb"]

[[fault]]
name    = "sdc_unconstrained"
patch   = "scripts/faults/sdc_unconstrained.patch"
command = "make check-placed"
says    = "FAIL placed_endpoints"
needs   = ["build/flow/results/ihp-sg13g2/mersing_exc/base/3_place.odb"]

[[fault]]
name    = "macro_overlap"
build   = "FAULT=macro_overlap openroad -no_init -exit scripts/faults/edit_placed.tcl"
command = "make check-placed"
says    = "overlaps"
needs   = ["build/flow/results/ihp-sg13g2/mersing_exc/base/3_place.odb"]

[[fault]]
name    = "supply_open"
build   = "FAULT=supply_open openroad -no_init -exit scripts/faults/edit_placed.tcl"
command = "make check-placed"
says    = "FAIL placed_supply"
needs   = ["build/flow/results/ihp-sg13g2/mersing_exc/base/3_place.odb"]

[[fault]]
name    = "macro_flipped"
build   = "FAULT=macro_flipped openroad -no_init -exit scripts/faults/edit_placed.tcl"
command = "make check-floorplan"
says    = "not R0"
needs   = ["build/flow/results/ihp-sg13g2/mersing_exc/base/3_place.odb"]

[[fault]]
name    = "pin_in_strip"
build   = "FAULT=pin_in_strip openroad -no_init -exit scripts/faults/edit_placed.tcl"
command = "make check-floorplan"
says    = "lies in the east strip"
needs   = ["build/flow/results/ihp-sg13g2/mersing_exc/base/3_place.odb"]

[[fault]]
name    = "keepout"
build   = "FAULT=keepout openroad -no_init -exit scripts/faults/edit_placed.tcl"
command = "make check-floorplan"
says    = "inside the keep-out"
needs   = ["build/flow/results/ihp-sg13g2/mersing_exc/base/3_place.odb"]

[[fault]]
name    = "crowded"
build   = "FAULT=crowded openroad -no_init -exit scripts/faults/edit_placed.tcl"
command = "make check-floorplan"
says    = "FAIL floorplan_utilization"
needs   = ["build/flow/results/ihp-sg13g2/mersing_exc/base/3_place.odb"]

[[fault]]
name    = "routing_layer"
patch   = "scripts/faults/routing_layer.patch"
command = "make check-floorplan"
says    = "flow routes signals on Metal2 to TopMetal1"
needs   = ["build/flow/results/ihp-sg13g2/mersing_exc/base/3_place.odb"]

[[fault]]
name    = "plain_flop"
build   = "FAULT=plain_flop openroad -no_init -exit scripts/faults/edit_placed.tcl"
command = "make check-floorplan"
says    = "planted_flop"
needs   = ["build/flow/results/ihp-sg13g2/mersing_exc/base/3_place.odb"]

[[fault]]
name    = "broken_chain"
build   = "FAULT=broken_chain openroad -no_init -exit scripts/faults/edit_placed.tcl"
command = "make check-floorplan"
says    = "FAIL scan_chains"
needs   = ["build/flow/results/ihp-sg13g2/mersing_exc/base/3_place.odb"]

[[fault]]
name    = "xcheck_reset"
build   = "sed -i '0,/s_axi_bvalid    <= 1.b0;/{/s_axi_bvalid    <= 1.b0;/d}' rtl/host_axi.sv"
command = "scripts/xcheck.sh rtl"
says    = "first unknown control output s_axi_bvalid"

[[fault]]
name    = "scan_chain_cut"
build   = "sed -i \"0,/[.]SCD(/s/[.]SCD([^)]*)/.SCD(1'b0)/\" build/flow/results/ihp-sg13g2/mersing_exc/eco/6_final.v"
command = "make scan-sim"
says    = "reaches no SCD pin and no scan_out"
needs   = ["build/flow/results/ihp-sg13g2/mersing_exc/eco/6_final.v",
           "build/views/revA/mersing_exc_scan_chains.csv"]

# Two flip-flops of chain 2 swapped in the views' chain table.
[[fault]]
name    = "scan_table_swap"
build   = "sed -i -E '/^2,([^,]*,){5}10,/{N;s/^(([^,]*,){7})([^,]*)\\n(([^,]*,){7})([^,]*)$/\\1\\6\\n\\4\\3/}' build/views/revA/mersing_exc_scan_chains.csv"
command = "make scan-sim"
says    = "chain 2: position 10 is"
needs   = ["build/flow/results/ihp-sg13g2/mersing_exc/eco/6_final.v",
           "build/views/revA/mersing_exc_scan_chains.csv"]

# The slow timing model as write_timing_model leaves it, without derates.
[[fault]]
name    = "model_no_derate"
build   = "cp build/views/revA/work/raw_slow_1p08V_125C.lib build/views/revA/mersing_exc_slow_1p08V_125C.lib"
command = "make views-compare"
says    = "differences beyond the bounds"
needs   = ["build/views/revA/mersing_exc.v"]

# The functional constraints delivered as the flow's files, which source
# the sign-off installation's helper.
[[fault]]
name    = "sdc_sourced"
build   = "cat flow/mersing_exc_func.sdc flow/mersing_exc_func_static.sdc > build/views/revA/mersing_exc_func.sdc"
command = "make views-readback"
says    = "sources a file"
needs   = ["build/views/revA/mersing_exc.v",
           "build/views/revA/mersing_exc_slow_1p08V_125C.spef",
           "build/views/revA/mersing_exc_fast_1p32V_m40C.spef"]

[[fault]]
name    = "lost_gate"
build   = "FAULT=lost_gate openroad -no_init -exit scripts/faults/edit_placed.tcl"
command = "make check-floorplan"
says    = "7 clock gates"
needs   = ["build/flow/results/ihp-sg13g2/mersing_exc/base/3_place.odb"]

# clk_axi arriving 0.5 ns after clk at the pins, more than the lag that the
# layout tolerates, so the clock report's check of the paths between the
# clocks fails on hold from clk to clk_axi.
[[fault]]
name    = "clk_axi_late"
build   = "echo 'set_clock_latency -source 0.5 [get_clocks clk_axi]' >> flow/mersing_exc_func_static.sdc"
command = "make report-clocks"
says    = "FAIL hold from clk to clk_axi"
needs   = ["build/flow/results/ihp-sg13g2/mersing_exc/eco/6_final.odb",
           "build/views/revA/mersing_exc_slow_1p08V_125C.spef",
           "build/views/revA/mersing_exc_fast_1p32V_m40C.spef"]

# ============================================================================
# Enable probes
# ============================================================================
# The memory and clock gate enables that only guard the macros or save
# power show at no port, so a second bench binds checkers to the macro and
# gate cells. It counts for coverage and mutants only.
[[extra_bench]]
top      = "mersing_exc_tb"
files    = ["tb/mersing_exc_tb.sv", "tb/enable_probes.sv"]
plusargs = ["+test=standby", "+test=bist"]
