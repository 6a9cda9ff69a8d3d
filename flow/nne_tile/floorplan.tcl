# Tile floorplan
source flow/common/session.tcl
source flow/common/floorplan.tcl
source flow/common/pdn.tcl
open_netlist $build_dir/1_synth.v

# Outline from the routed tile's cells and taps, so that routed utilization lands between 57%
# and 58%. A core of 80 steps of 2.16 um came to 57.7% on the routed tile and 82 steps to
# 56.4%. Width is a multiple of 0.432 um and height of 2.16 um, so that sites and tracks repeat
# on the edges.
set margin 1.08
set core_width 47.52
set core_height 172.80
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
