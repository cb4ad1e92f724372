# ============================================================================
# mersing_exc_revb.toml
# Sign-off configuration of mersing_exc, revision B
# ============================================================================

include = "signoff/mersing_exc.limits.toml"
design  = "design.json"

# About 65,000 cells and eight macros on 3.0 mm2: every tool gets three
# times its default time-out.
patience = 3

# clk_axi is clk divided by two in the chip, with rising edges aligned.
related_clocks = [["clk", "clk_axi"]]

# Release 1.2 is the delay-event ECO on revision B's release 1.1 layout,
# which was laid out again from revision A's synthesized netlist. The new
# RTL is synthesized once, for both revisions.
[files]
synth = "build/flow/results/ihp-sg13g2/mersing_exc/eco/1_2_yosys.v"
odb   = "build/revb/results/ihp-sg13g2/mersing_exc/eco/6_final.odb"
gds   = "build/revb/results/ihp-sg13g2/mersing_exc/eco/6_final.gds"

# ============================================================================
# Release 1.1
# ============================================================================
# The ECO keeps revision B's release 1.1 placement, pins and outline. Its
# registers and chains are compared with revision A's by
# scripts/compare_revisions.py, and its pins by scripts/compare_pins.tcl.
[frozen]
start = "build/revb/results/ihp-sg13g2/mersing_exc/base/6_final.odb"
keep  = ["placement", "pins", "pin_order", "outline"]
# The removed cells are those of the patch record (eco_patch_cells.txt)
# of revision B's ECO. A base cell that a repair resizes stays in place.
except = [
  # gates of the replaced STATUS read cones of response_data[5] to [9]
  "_215194_", "_215192_", "_215190_", "_215184_", "_215189_",
  "_215187_", "_215181_", "_215169_", "_215167_", "_215162_",
  "_215161_", "_215179_", "_215177_", "_215172_", "_215158_",
  "_215154_", "_215152_", "_215150_", "_215149_", "_215147_",
  "_215145_", "_215143_", "_215140_", "_215127_", "_215126_",
  "_215117_", "_215123_", "_215138_", "_215130_", "_215137_",
  "_215134_", "_215113_", "_215108_", "_215106_", "_215105_",
  "_215103_", "_215083_", "_215082_", "_215080_", "_215101_",
  "_215091_", "_215090_", "_215087_", "_215089_", "_215099_",
  "_215093_", "_215098_", "_215095_", "_215078_", "_215076_",
  "_215065_", "_215052_", "_215051_", "_215055_", "_215063_",
  "_215061_", "_215060_", "_215075_", "_215072_", "_215071_",
  "_215069_", "_215049_", "_215045_", "_215043_", "_215041_",
  "_215025_", "_215023_", "_215022_", "_215039_", "_215031_",
  "_215030_", "_215026_", "_215037_", "_215033_", "_215021_",
  # repair buffers and hold cells that only those cones used
  "drive_23735223", "wire31526", "drive_23635222", "drive_23535221", "wire31527",
  "drive_23435220", "wire31528", "drive_23335219", "drive_23235218", "wire31529",
  "drive_23135217", "drive_23035216"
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
# Outline
# ============================================================================
[[goal]]
figure = "die_area_um2"              # revision B: 2,005.47 x 1,485.54 um, 1.35:1
max = 2979300.0

# ============================================================================
# Enable probes
# ============================================================================
# As in revision A: checkers bound to the macro and gate cells, for
# coverage and mutants only.
[[extra_bench]]
top      = "mersing_exc_tb"
files    = ["tb/mersing_exc_tb.sv", "tb/enable_probes.sv"]
plusargs = ["+test=standby", "+test=bist"]

# ============================================================================
# Faults of the project's own checks
# ============================================================================
# Two flip-flops of chain 3 swapped in revision B's chain table.
[[fault]]
name    = "revision_chain_moved"
build   = "sed -i -E '/^3,([^,]*,){5}20,/{N;s/^(([^,]*,){7})([^,]*)\\n(([^,]*,){7})([^,]*)$/\\1\\6\\n\\4\\3/}' build/views/revB/mersing_exc_scan_chains.csv"
command = "make compare-revisions"
says    = "chain 3: position 20 is"
needs   = ["build/flow/results/ihp-sg13g2/mersing_exc/eco/6_final.v",
           "build/revb/results/ihp-sg13g2/mersing_exc/eco/6_final.v",
           "build/views/revA/mersing_exc_scan_chains.csv",
           "build/views/revB/mersing_exc_scan_chains.csv"]
