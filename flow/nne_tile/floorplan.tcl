# Tile floorplan
source flow/common/session.tcl
source flow/common/floorplan.tcl
source flow/common/pdn.tcl
open_netlist $build_dir/1_synth.v

# Outline from the routed tile's cells and taps, so that routed utilization lands between 57%
# and 58%. At the full width and 80, 78 and 77 steps of 2.16 um, the routed tile held 4,588,
# 4,562 and 4,586 um2 (55.9%, 56.98% and 58.02%), since its hold buffers vary by some 30 um2
# from one outline to the next. A band only 79 um2 wide then needs its middle on the cells,
# which 108 sites by 79 steps give (4,578 um2). Width is a multiple of 0.432 um and height of
# 2.16 um, so that sites and tracks repeat on the edges.
set margin 1.08
set core_width 46.656
set core_height 170.64
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
make_core [list 0 0 $die_width $die_height] \
  [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Pins on the south edge, west to east as the strip meets them
place_pin_groups bottom {
  window {win_data win_valid}
  control {clk rst_n scan_en test_mode scan_in scan_out}
  configuration {cfg_data cfg_addr cfg_write cfg_commit}
  candidates {cand_data cand_valid}
}

insert_taps
build_tile_grid
save_stage 2_floorplan.odb
