# ============================================================================
# scan_shift.sdc    Scan shift mode constraints of maltase_rect
# ============================================================================

# tck through the test clock muxes, resets bypassed
set_case_analysis 1 [get_ports test_mode]

# Every scan flop takes its scan input, and every clock gate is open
set_case_analysis 1 [get_ports scan_enable]

source constraints/scan_modes.sdc
