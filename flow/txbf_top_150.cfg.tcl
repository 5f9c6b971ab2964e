# Top settings of the 150 MHz grade (release 1.2)
#
# The released top's settings: outline, columns, tile row, pins, grid and chains stay as they
# are. The constraints are the grade's, at 6.666 ns, and the tiles are the grade's tile,
# hardened with its own views.

source flow/txbf_top.cfg.tcl
set sdc_file constraints/txbf_top_150.sdc
set limits_file signoff/txbf_top.limits.toml
if {![info exists ::env(FLOW_TILE_VIEWS)]} {
  set tile_views build/txbf_tile_150/views
  set block_views [list $tile_views/txbf_tile]
  set macro_lefs [list [sram_view lef $template_sram] [sram_view lef $table_sram] $tile_views/txbf_tile.lef]
}
