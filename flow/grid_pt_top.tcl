# Top grid

# Rails tied by via stacks to upright TopMetal1, and TopMetal2 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $upright_strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 stripes cross the SRAMs' upright Metal4 supply pins and meet TopMetal1
define_pdn_grid -name sram -macro -cells [list $sram_2p $sram_1p] -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# TopMetal1 lands on the tiles' Metal5 supply pins
define_pdn_grid -name tile -macro -cells pt_tile -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
pdngen
