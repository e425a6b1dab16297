# ============================================================================
# grid_eco_settings.tcl    Hot spots and added straps of the grid ECO
# ============================================================================

# Boxes are x0 y0 x1 y1 in um, taken from scripts/ir_hotspots.py on the
# frozen database's sign-off IR files, and must be derived again for every
# new start database.

# ----------------------------------------------------------------------------
# Strap boxes
# ----------------------------------------------------------------------------

# The hot spots lie midway between taps along the logic bands, where current
# crosses on Metal5 and the rails alone. Each box spans a leg from its taps
# to the inside corner, macros included, so that the added TopMetal1 straps
# also reach the macro grids' Metal5. Boxes must not overlap.
set grid_eco_strap_boxes {
  south_leg  {  560    0 1920  961 }
  west_leg   {  760  961 1521 2352 }
}

# Each TopMetal1 strap inside a box gets a twin of its own net this far
# east, midway to its neighbour of the other net
set grid_eco_top_shifts {20.0}

# Each Metal5 strap of the core grid gets twins this far north. A shift must
# be a whole number of rows, so that the twin lies midway between two rails
# like the grid's own straps. Metal5 twins stop at the macro halos.
set grid_eco_m5_shifts  {15.12}

# ----------------------------------------------------------------------------
# Clock buffers
# ----------------------------------------------------------------------------

# Hot spots with their worst point, from scripts/ir_hotspots.py on run R12's
# sign-off IR files (R13 differs from R12 by one clock pin and two diodes).
# Both rails peak in the west leg's logic band above the lower left banks,
# VSS at 11.59 mV at (1261, 1501) and VDD at 9.98 mV at (1228, 1482), where
# clock buffers are 4.7 to 6.8% of the cells in the 100 um tiles, against
# 3.3 to 4.3% over the whole of each hot area.
set grid_eco_hot_spots {
  west_band  { 1100 1400 1400 1600 }  { 1261 1501 }
}

# Clock buffers inside a hot spot move this far from its worst point,
# before legalization
set grid_eco_clock_move  25.0
set grid_eco_clock_names {clkbuf_* clk_trunk_* clk_tap_* *_pad*}
