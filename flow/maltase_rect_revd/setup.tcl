# ============================================================================
# setup.tcl    Revision D's settings: revision A's, with those below changed
# ============================================================================

# Revision D keeps revision A's kit views, layers, outline, macros, pins and
# grid pitches, so those come from revision A's settings, and only what
# differs is set again here.
source flow/maltase_rect/setup.tcl

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------

# Revision D's sign-off goals are +0.10 ns of setup and +0.04 ns of hold in
# every mode and corner. Each repair round aims above its goal, so that the
# last round does not stop at the margin: the tree stage and global route by
# the 0.2 ns that routing took from the estimate (run R08), the rounds on the
# routed database by 0.05 ns. Hold at sign-off read 0.026 ns under the
# flow's last figure in release 1.2 (+0.024 against +0.050 ns).
set setup_margin        0.25
set eco_setup_margin    0.15
set hold_margin         0.08

# Wire capacitance by corner, as sign-off scales its extraction (maximum RC
# at the slow corner, minimum RC at the fast one); lib/parasitics.tcl applies
# them to the estimate and to each extraction
set corner_cap_scale(slow) 1.12
set corner_cap_scale(fast) 0.88

# Repair works to a transition limit of its own on every net, below the
# Liberty limits, which sign-off keeps. The file holds the limit and is
# read by the repair sessions only.
set repair_limits       flow/maltase_rect_revd/repair_limits.sdc
