# Tile timing ECO on the routed database, slow and fast corners at once
source flow/common/session.tcl
source flow/common/extract.tcl
open_stage 5_route.odb [list $corner_slow $corner_fast]
set_parasitic_models
set_cell_choices
extract_routed_parasitics [list $corner_slow $corner_fast]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_stage 5_route

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
source flow/common/threshold_swap.tcl
file delete $build_dir/5_eco_swaps.txt
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "ECO: nothing to repair"
  write_swaps {} $build_dir/5_eco_swaps.txt
  exit
}

# The router does not take an edited tile incrementally: with the touched nets' wires destroyed
# and a fresh global route, its first round reported 289,635 markers at 30%. Hold is repaired
# by threshold swaps instead, which leave every wire in place.
write_spef $build_dir/5_route.spef
# Hold inside a tile reads a few ps worse in flat timing, hence the margin.
set swapped [swap_cells hold 6 20 8 $build_dir/5_route.spef [list $corner_slow $corner_fast]]
puts "ECO: [dict size $swapped] cells swapped to a slower threshold"
dict for {name master} $swapped { puts "  $name $master" }
report_stage 5_eco
report_worst_slack -min -digits 1
report_cell_mix
write_swaps $swapped $build_dir/5_eco_swaps.txt
