# ============================================================================
# spares_settings.tcl    Spare groups at placement and decap before routing
# ============================================================================

# Coordinates are in um. Every box is x0 y0 x1 y1.

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# One group: master and count, as in revisions A and B. The tie cells feed
# every input of the group, the low tie the flops (data, clock and reset, so
# each flop sits in reset on a stopped clock), the inverters, the buffer and
# the mux, the high tie the rest.
set spare_group_cells {
  sg13g2_dfrbp_1  2
  sg13g2_inv_1    2
  sg13g2_nand2_1  2
  sg13g2_nor2_1   2
  sg13g2_a21o_1   1
  sg13g2_xor2_1   1
  sg13g2_mux2_1   1
  sg13g2_buf_2    1
}
set spare_tie_low   sg13g2_tielo
set spare_tie_high  sg13g2_tiehi
set spare_low_cells {sg13g2_dfrbp_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_mux2_1}
set spare_flop      sg13g2_dfrbp_1
set spare_prefix    spare

# Spare cells come to this share of the synthesized instances, in whole
# groups. The placed design may not grow past the floorplan's utilization
# over the L, so the stage places fewer groups, spread evenly over the
# lattice, where the area after repair leaves no room for all of them.
set spare_share     0.02

# Group centres on a square lattice over the L, offset half a pitch from the
# die's south-west corner. A 225 um lattice leaves some 60 points clear of
# the keepouts on the placed database, enough for 50 groups.
set spare_pitch     225

# A centre that falls in a keepout moves by a quarter pitch at most, or the
# point is dropped
set spare_shift     56.25

# Clearances from a group centre
set spare_macro_clearance  30
set spare_edge_clearance   20
set spare_trunk_clearance  25

# A group's cells stand in rows of at most this length, centred on the
# lattice point
set spare_row_length 20

# The mouths of the 130 um gap between the lower left banks, where the left
# eye's read and BIST wires leave the channel, and the gap itself
set spare_keepouts {
  gap          {  695.57  961.00  825.60 1356.83 }
  gap_south    {  655.00  890.00  865.00  961.00 }
  gap_north    {  655.00 1356.83  865.00 1430.00 }
}

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------

set decap_cells     {sg13g2_decap_8 sg13g2_decap_4}
set decap_prefix    decap

# At least revision B's 70.6 pF, by the kit's transistor netlist
set decap_goal_pf   70.6

# Decap goes into the rows of a target, and of the rows just above and
# below, up to this far from the target's edges, and a step further at a
# time until the goal is met
set decap_reach      10
set decap_reach_step 2

# Targets: the clk trunk's buffers and taps, the clock gates, and the clock
# buffers inside the hot boxes. The boxes are the worst areas of both rails
# on revision B's virus IR maps (release 1.2, run R20): the south leg
# between x = 2200 and 2800 (VSS 8.37 mV at (2689, 427), VDD 7.79 mV at
# (2569, 809)) and the west leg's band north-west of the inside corner (8.0
# to 8.1 mV).
set decap_trunk_names  {clk_trunk_* clk_tap_*}
set decap_gate_masters {sg13g2_lgcp_1 sg13g2_slgcp_1}
set decap_hot_boxes {
  south_east   { 2200  400 2800  961 }
  west_band    { 1000 1200 1400 1500 }
}
