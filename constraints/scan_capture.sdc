# ============================================================================
# scan_capture.sdc    Scan capture mode constraints of maltase_rect
# ============================================================================

# tck through the test clock muxes, resets bypassed
set_case_analysis 1 [get_ports test_mode]

# Capture through the functional logic. The tester changes scan_enable only
# while tck is low between the last shift and the capture pulse, so the
# falling-edge TAP flops never see it change within half a period.
set_case_analysis 0 [get_ports scan_enable]

source constraints/scan_modes.sdc
