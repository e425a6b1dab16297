# ============================================================================
# spares_settings.tcl    Spare groups and decap of the spare stage
# ============================================================================

# Coordinates are in um. Every box is x0 y0 x1 y1.

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# One group: master and count. The tie cells feed every input of the group,
# the low tie the flops (data, clock and reset, so each flop sits in reset
# on a stopped clock), the inverters, the buffer and the mux, the high tie
# the rest.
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
set spare_prefix    spare

# Group centres on a square lattice over the L, offset half a pitch from
# the die's south-west corner. A 150 um lattice holds some 160 groups, 6% of
# the instances, so the pitch is 250 um, for about 2%.
set spare_pitch     250

# A centre that falls in a keepout moves by a quarter pitch at most, or the
# group is dropped
set spare_shift     37.5

# Clearances from a group centre
set spare_macro_clearance  30
set spare_edge_clearance   20
set spare_trunk_clearance  25

# A group's cells take the free sites nearest its centre, within this many
# um across the rows
set spare_reach     30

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

# Decap goes into the free sites of a target's row, and of the rows just
# above and below, up to this far from the target's edges
set decap_reach     10

# Targets: the clk trunk's buffers and taps, the clock gates, and the clock
# buffers inside the hot boxes. The boxes are the worst areas of both rails
# on the grid ECO's virus IR maps (run R17, release 1.0): the south leg east
# of the added straps (VSS 8.38 mV at (2689, 427), VDD 7.76 mV at (2569,
# 809)) and the west leg's channel band (7.23 mV).
set decap_trunk_names {clk_trunk_* clk_tap_*}
set decap_gate_masters {sg13g2_lgcp_1 sg13g2_slgcp_1}
set decap_hot_boxes {
  south_east   { 2200  400 3000  961 }
  west_band    { 1100 1366 1400 1600 }
}
