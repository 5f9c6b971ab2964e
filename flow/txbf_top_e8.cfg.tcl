# Top settings of the E8 derivative

source flow/txbf_top_spare.cfg.tcl

# Macros: the 512x32 tables in place of the 256x32
set table_sram RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_cells [list $template_sram $table_sram]
set macro_lefs [list [sram_view lef $template_sram] [sram_view lef $table_sram] $tile_views/txbf_tile.lef]

# Spare clusters by release 1.4's rule on the derivative's column, whose bands are about
# 100 um: the strip under the first template SRAM, the three bands, the rows east of the
# narrower table SRAMs, the feeder column and the strip under the tiles. The column's heights
# follow from the floorplan's report (flow/txbf_top_e8.floorplan.tcl).
set spare_grid {
  {10.08 11.34 626.72 51.66 2 1}
  {30.24 190.60 626.72 291.06 3 1}
  {30.24 568.60 626.72 669.06 3 1}
  {446.88 787.84 626.72 1019.16 1 1}
  {30.24 1019.16 626.72 1118.88 3 1}
  {446.88 1118.88 626.72 1310.22 1 1}
  {626.72 11.34 897.12 1341.90 1 9}
  {897.12 11.34 3379.68 71.82 8 1}
}

# The output registers and port buffers of the AHB-Lite outputs and the code bus stand where
# release 1.4's final top has them, so that these outputs keep their wires and release 1.1's
# window. The window stage can only add delay, so a late output has no remedy after placement.
# The places file comes from release 1.4's final DEF (flow/held_places.py).
set held_registers {}
if {[info exists ::env(FLOW_HELD_PLACES)]} {
  dict set held_registers places $::env(FLOW_HELD_PLACES)
}

# The tiles' clock pins arrive at release 1.4's times (its clock tree stage, slow corner, on the
# placement's wires), so that the mean insertion of the block's registers stays within 0.1 ns of
# release 1.1's. The new placement's tree reached the tiles 0.09 ns sooner on average and the
# mean insertion came out 0.144 ns early; the tree can only be trimmed by adding delay.
set block_clock_arrival {u_tile0/clk 0.579 u_tile1/clk 0.450 u_tile2/clk 0.429 u_tile3/clk 0.477}
set block_clock_cell sg13g2_buf_8
set block_clock_tolerance 0.04
