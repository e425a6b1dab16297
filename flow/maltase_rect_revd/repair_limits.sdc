# ============================================================================
# repair_limits.sdc    Revision D's transition limit for repair
# ============================================================================

# Read by the repair sessions after the mode constraints, never by
# sign-off or the hand-off views. The Liberty
# limits (up to 2.5 ns on the smallest cells at the slow corner) let a
# minimum-size gate drive a long wire at 1.6 ns of slew, which repair left
# on release 1.1's worst setup path; 1.0 ns makes repair buffer such nets.
set_max_transition 1.0 [current_design]
