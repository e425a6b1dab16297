# ============================================================================
# scan_modes.sdc    Clock and port timing shared by both scan modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The test clock muxes put tck on the clk and ring_clk trees as well, and the
# clocks there are named for those trees. All three are timed together.
create_clock -name tck -period 50.000 [get_ports tck]
create_generated_clock -name tck_clk_core -source [get_ports tck] -combinational \
    [get_pins u_clocks.u_clk_mux.u_mux/X]
create_generated_clock -name tck_ring_clk_core -source [get_ports tck] -combinational \
    [get_pins u_clocks.u_ring_clk_mux.u_mux/X]

set_clock_uncertainty -setup 1.500 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# The functional clocks are held low by the tester while tck runs the trees
set_case_analysis 0 [get_ports {clk ring_clk}]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Tester timing
# ----------------------------------------------------------------------------

# Each port is timed against the tree of the registers behind it

set core_inputs [get_ports {sensor_left_* sensor_right_* match_ready}]
set_input_delay  {*}[at_mean_arrival tck_clk_core] -max 22.0 $core_inputs
set_input_delay  {*}[at_mean_arrival tck_clk_core] -min  0.0 $core_inputs

set core_outputs [get_ports {match_pixel[*] match_sof match_eol match_valid}]
set_output_delay {*}[at_mean_arrival tck_clk_core] -max 22.0 $core_outputs
set_output_delay {*}[at_mean_arrival tck_clk_core] -min  0.0 $core_outputs

set ring_inputs  [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay  {*}[at_mean_arrival tck_ring_clk_core] -max 22.0 $ring_inputs
set_input_delay  {*}[at_mean_arrival tck_ring_clk_core] -min  0.0 $ring_inputs
set_output_delay {*}[at_mean_arrival tck_ring_clk_core] -max 22.0 $ring_outputs
set_output_delay {*}[at_mean_arrival tck_ring_clk_core] -min  0.0 $ring_outputs

# The TAP still launches tdo and tdo_enable on the falling edge
set test_inputs  [get_ports {tms tdi scan_in[*]}]
set test_outputs [get_ports {tdo tdo_enable scan_out[*]}]
set_input_delay  {*}[at_mean_arrival tck] -max 22.0 $test_inputs
set_input_delay  {*}[at_mean_arrival tck] -min  0.0 $test_inputs
set_output_delay {*}[at_mean_arrival tck] -max 22.0 $test_outputs
set_output_delay {*}[at_mean_arrival tck] -min  0.0 $test_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset bypass hands every reset pin to the tester, which changes the
# resets only with tck stopped. Assertion stays bounded to one clk period.
set reset_inputs [get_ports {rst_n ring_rst_n trst_n}]
set_max_delay 9.4 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
