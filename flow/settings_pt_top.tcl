# Top flow settings

set top_module pt_top
set tile_views [file join [file dirname $out] pt_tile views]
set sram_2p RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_1p RM_IHPSG13_1P_256x32_c2_bm_bist

set func_sdc constraints/pt_top_func.sdc
set macro_lefs [list $sram_dir/lef/$sram_2p.lef $sram_dir/lef/$sram_1p.lef $tile_views/pt_tile.lef]
set macro_libs {}
foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} {
  dict set macro_libs $corner [list $sram_dir/lib/${sram_2p}_$name.lib $sram_dir/lib/${sram_1p}_$name.lib \
    $tile_views/pt_tile_$corner.lib]
}

# Synthesis
set synth_flatten 1
set synth_blackboxes {pt_tile}
set synth_macro_libs [lrange [dict get $macro_libs slow] 0 1]

# Floorplan
set core_utilization 0.52
set core_margin_x 9.60
set core_margin_y 7.56
set min_routing_layer Metal2
set max_routing_layer Metal5
set pin_layer Metal4
set upper_track_layers {TopMetal1 TopMetal2}

# Macro plan, west to east along the north edge and south to north up the core. The
# north pins sit in the two gaps between the alignment buffers, each sized for its pins at
# two Metal4 tracks apart.
set die_aspect 1.6
set tile_channel 29.76
set west_end 30.24
set east_end 30.24
set north_pin_groups {
  west {clk_core rst_core_n scan_* reg_wdata*}
  east {clk_reg rst_reg_n reg_req reg_we reg_addr* reg_ack reg_rdata*}
}
set pin_tracks 2
set pin_gap_margin 6.0
set pin_list flow/pt_top_pins.txt

# The feeder band keeps release 1.2's height, since the global-route trial of the outline
# found it the less crowded band. The outer offset table stands 120 um west of the
# calibration table: closed up to it, the east tiles' nets had no way between the bands
# east of the middle table, and Metal4 overflowed there.
set feeder_band 128.52
set outer_table_gap 120.0
set sram_halo 10.08
set tile_halo 5.04
set macro_facing {*u_buffer* south *u_offsets* north *u_cal* south u_tile* north}

# Power grid
set strap_width 2.20
set strap_pitch 75.60
set strap_offset 13.60

# TopMetal1 runs over the tiles, 552 um apart, so half its pitch divides that, and
# every tile sees its straps at the same place: its own TopMetal1 fill then keeps out
# of one set of straps instead of four, which left room for 18% of the tile.
set upright_strap_pitch 73.60
set sram_strap_width 2.00
set sram_strap_pitch 20.00

# Placement
set place_density 0.65
set pinned_ports {seg_* trk_*}
set output_stage_cells u_output.*
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Clock tree. Clock nets are kept to one band (none, leaves or all), and the trunk drops
# through the gap of the table row between the inner and middle offset tables.
set clock_bands all
set trunk_gap {gen_feeder\\[0\\].u_feeder.u_offsets.u_macro gen_feeder\\[1\\].u_feeder.u_offsets.u_macro}

# Mean clk_core insertion at the top's registers at slow, which the chip's tree and the port
# budgets are balanced against (release 1.2), and how far the global routes read it above
# the extracted figure (release 1.2's run: 3.801 against 3.699 ns)
set clock_insertion_target 3.699
set clock_insertion_offset 0.10

# Routing. Global routing overflowed for minutes with the placement's adjustments and
# routed at once with 0.45 on Metal2 and 0.35 on Metal3. On the smaller core of release
# 1.2 those overflowed for over 15 minutes, and 0.38 and 0.28 routed in one minute at
# 25% use, but left an overflow of 1 on Metal3 at the corner of an offset table once the
# tree differed by two buffers. Metal5 at 0.1 left an overflow of 11 on one placement,
# over the SRAMs' straps.
set route_adjustments {Metal2 0.32 Metal3 0.22 Metal4 0.1 Metal5 0.05}
