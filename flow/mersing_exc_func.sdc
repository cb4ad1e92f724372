# ============================================================================
# mersing_exc_func.sdc
# Functional mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk     -period 8.695 -waveform {0 4.3475} [get_ports clk]
create_clock -name clk_axi -period 17.39 -waveform {0 8.695}  [get_ports clk_axi]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Static inputs
# ============================================================================
# test_mode is held low by the chip outside test. Holding it at 0 selects the
# synchronized resets, so the raw reset ports reach only the synchronizers.
set_case_analysis 0 [get_ports test_mode]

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
# clk: symbol input
# ============================================================================
set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 3.5 [get_ports {sym_valid sym_data[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$core -max 3.5 [get_ports sym_ready]
set_output_delay {*}$core -min 0.0 [get_ports sym_ready]

# ============================================================================
# clk: DAC output
# ============================================================================
set_input_delay  {*}$core -max 4.7 [get_ports dac_ready]
set_input_delay  {*}$core -min 0.0 [get_ports dac_ready]
set_output_delay {*}$core -max 4.7 [get_ports {dac_valid dac_i[*] dac_q[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {dac_valid dac_i[*] dac_q[*]}]

# ============================================================================
# clk: feedback input
# ============================================================================
set_input_delay  {*}$core -max 3.9 [get_ports {fb_valid fb_i[*] fb_q[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {fb_valid fb_i[*] fb_q[*]}]

# ============================================================================
# clk: memory BIST
# ============================================================================
set bist_in [get_ports -filter "direction == input" bist_*]

set_input_delay  {*}$core -max 3.5 $bist_in
set_input_delay  {*}$core -min 0.0 $bist_in
set_output_delay {*}$core -max 3.5 [get_ports bist_dout[*]]
set_output_delay {*}$core -min 0.0 [get_ports bist_dout[*]]

# ============================================================================
# clk: scan
# ============================================================================
# scan_en stays free in this mode so that shift paths get hold repair in the
# flow. It also reaches the test enable of every unit clock gate.
set_input_delay  {*}$core -max 3.5 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 3.5 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out[*]]

# ============================================================================
# clk_axi: AXI4-Lite
# ============================================================================
set host [at_mean_arrival clk_axi]

set_input_delay  {*}$host -max 7.0 [get_ports -filter "direction == input" s_axi_*]
set_input_delay  {*}$host -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$host -max 7.0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$host -min 0.0 [get_ports -filter "direction == output" s_axi_*]

# ============================================================================
# Asynchronous resets
# ============================================================================
# rst_n is asynchronous and enters the two-stage synchronizer of clk. The
# bound keeps the wire to the first stage within one clk period, so the
# shortest reset loses at most one cycle on the way in.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on an asynchronous edge, which the synchronizer resolves.
set_false_path -hold -from [get_ports rst_n]

# rst_axi_n is asynchronous and enters the two-stage synchronizer of clk_axi,
# bounded to one clk_axi period for the same reason.
set_max_delay 17.39 -ignore_clock_latency -from [get_ports rst_axi_n]
# No hold check on an asynchronous edge, which the synchronizer resolves.
set_false_path -hold -from [get_ports rst_axi_n]
