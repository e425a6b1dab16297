# ============================================================================
# func.sdc    Functional mode constraints of maltase_rect
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period  9.434 [get_ports clk]
create_clock -name ring_clk -period 20.000 [get_ports ring_clk]
create_clock -name tck      -period 50.000 [get_ports tck]

# The clk and ring_clk trees start at the test clock muxes. Clocks named for
# them there also keep tck, on the muxes' other inputs, off those trees.
create_generated_clock -name clk_core -source [get_ports clk] -combinational \
    [get_pins u_clocks.u_clk_mux.u_mux/X]
create_generated_clock -name ring_clk_core -source [get_ports ring_clk] -combinational \
    [get_pins u_clocks.u_ring_clk_mux.u_mux/X]

set_clock_uncertainty -setup 0.283 [get_clocks {clk clk_core}]
set_clock_uncertainty -setup 0.600 [get_clocks {ring_clk ring_clk_core}]
set_clock_uncertainty -setup 1.500 [get_clocks tck]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional clocks through the test clock muxes, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# The flow sets scan_enable_free so that the scan shift paths, which are
# live only while scan_enable is high, get hold repair on the shared trees.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # Scan chains and the clock gates' test enables are idle
    set_case_analysis 0 [get_ports scan_enable]
}

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Sensor inputs
# ----------------------------------------------------------------------------

set sensor_inputs [get_ports {sensor_left_* sensor_right_*}]
set_input_delay {*}[at_mean_arrival clk_core] -max 3.5 $sensor_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $sensor_inputs

# ----------------------------------------------------------------------------
# Matcher link
# ----------------------------------------------------------------------------

set_input_delay  {*}[at_mean_arrival clk_core] -max 4.7 [get_ports match_ready]
set_input_delay  {*}[at_mean_arrival clk_core] -min 0.0 [get_ports match_ready]

set match_outputs [get_ports {match_pixel[*] match_sof match_eol match_valid}]
set_output_delay {*}[at_mean_arrival clk_core] -max 4.7 $match_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $match_outputs

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay  {*}[at_mean_arrival ring_clk_core] -max 9.0 $ring_inputs
set_input_delay  {*}[at_mean_arrival ring_clk_core] -min 0.0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk_core] -max 9.0 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk_core] -min 0.0 $ring_outputs

# ----------------------------------------------------------------------------
# JTAG
# ----------------------------------------------------------------------------

# The TAP launches tdo and tdo_enable on the falling edge, and the tester
# samples them on the rising one, so their paths have half a period.
set jtag_inputs  [get_ports {tms tdi}]
set jtag_outputs [get_ports {tdo tdo_enable}]
set_input_delay  {*}[at_mean_arrival tck] -max 22.0 $jtag_inputs
set_input_delay  {*}[at_mean_arrival tck] -min  0.0 $jtag_inputs
set_output_delay {*}[at_mean_arrival tck] -max 22.0 $jtag_outputs
set_output_delay {*}[at_mean_arrival tck] -min  0.0 $jtag_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    # In the flow's variant, scan_in and scan_enable are timed against clk
    # with no outside delay. The tester's 22 ns of 50 leave more than a clk
    # period, and the flow needs these paths only for hold repair. The scan
    # modes time scan_in against the TAP tree, whose routed mean arrival can
    # lie a little after the clk tree's, so hold is repaired with 0.3 ns to
    # spare (0.094 ns missed in run R07 without it).
    set scan_inputs [get_ports {scan_in[*] scan_enable}]
    set_input_delay {*}[at_mean_arrival clk_core] -max 0.0 $scan_inputs
    set_input_delay {*}[at_mean_arrival clk_core] -min -0.3 $scan_inputs
} else {
    # scan_in reaches only the flops' scan inputs, which scan_enable low
    # deselects. The timer does not see that selection, so the pin is held.
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# scan_out is held low by test_mode
set_output_delay {*}[at_mean_arrival tck] -max 22.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival tck] -min  0.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through its own
# synchronizer. Assertion is bounded to one clk period, and removal has no
# meaning against an outside pin that is not clocked.
set reset_inputs [get_ports {rst_n ring_rst_n trst_n}]
set_max_delay 9.4 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The ring registers reach clk through synchronizer wrappers and words held
# behind them. The bound keeps every bit within one clk period of the others.
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks ring_clk_core] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks ring_clk_core] -to [get_clocks clk_core]

# Status, events and read data from clk to the ring, bounded alike
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk_core]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk_core]

# BIST start from the TAP to clk, bounded alike
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# BIST results from clk to the TAP, bounded alike
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
