# ============================================================================
# mersing_exc_shift.sdc
# Scan shift mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# In test mode the chip drives its 25 MHz test clock on both clock ports.
create_clock -name clk     -period 40.0 -waveform {0 20.0} [get_ports clk]
create_clock -name clk_axi -period 40.0 -waveform {0 20.0} [get_ports clk_axi]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Static inputs
# ============================================================================
# Shift holds test_mode high, which hands the internal resets to the reset
# ports, and scan_en high, which selects the scan inputs of every flip-flop
# and opens every unit clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while it shifts. With test_mode
# high they reach every reset pin directly, so a free reset port would
# time the whole reset tree against the test clock. The bypass is used
# only when a pattern applies a reset, which no mode here covers.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports rst_axi_n]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk clk_axi}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

set_load 0.025 [get_ports {sym_ready scan_out[*] bist_dout[*]}]
set_load 0.060 [get_ports {dac_valid dac_i[*] dac_q[*]}]
set_load 0.040 [get_ports -filter "direction == output" s_axi_*]

source /opt/signoff/sdc.tcl

# ============================================================================
# clk: scan chains
# ============================================================================
set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 16.0 [get_ports scan_in[*]]
set_input_delay  {*}$core -min 0.0  [get_ports scan_in[*]]
set_output_delay {*}$core -max 16.0 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0  [get_ports scan_out[*]]

# ============================================================================
# clk: functional ports
# ============================================================================
# These are held by the tester during shift. Their budget keeps every path
# from them timed at the test clock.
set held_in  [get_ports {sym_valid sym_data[*] dac_ready fb_valid fb_i[*] fb_q[*]}]
set held_in  [concat $held_in [get_ports -filter "direction == input" bist_*]]
set held_out [get_ports {sym_ready dac_valid dac_i[*] dac_q[*] bist_dout[*]}]

set_input_delay  {*}$core -max 16.0 $held_in
set_input_delay  {*}$core -min 0.0  $held_in
set_output_delay {*}$core -max 16.0 $held_out
set_output_delay {*}$core -min 0.0  $held_out

# ============================================================================
# clk_axi: AXI4-Lite
# ============================================================================
set host [at_mean_arrival clk_axi]

set host_in [get_ports -filter "direction == input" s_axi_*]

set_input_delay  {*}$host -max 16.0 $host_in
set_input_delay  {*}$host -min 0.0  $host_in
set_output_delay {*}$host -max 16.0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$host -min 0.0  [get_ports -filter "direction == output" s_axi_*]
