# Top timing ECO on the routed database, from the slow and fast corners at once
source flow/common/session.tcl
source flow/lualaba_nne/extract.tcl
open_stage 5_route.odb [list $corner_slow $corner_fast]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_models
set_cell_choices
read_routed_parasitics 5_route [list $corner_slow $corner_fast]
report_stage 5_route

# Met timing leaves the routed database as it is.
source flow/common/threshold_swap.tcl
file delete $build_dir/5_eco_swaps.txt
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  puts "ECO: setup and hold met, the routed database passes unchanged"
  write_swaps {} $build_dir/5_eco_swaps.txt
  exit
}

# Threshold swaps, which move no wire. Buffers would need their nets routed again, and the
# detailed router does not take an edited top incrementally: with the touched nets' wires
# destroyed, its guides missed the pins of 1,387 untouched nets and it crashed, and with the
# route stage's pin access as well it had 258,820 markers at 40% of its first round.
set corners [list $corner_slow $corner_fast]
set swapped [swap_cells setup 3 10 8 $build_dir/5_route.spef $corners]
set swapped [dict merge $swapped [swap_cells hold 3 20 8 $build_dir/5_route.spef $corners]]
puts "ECO: [dict size $swapped] cells swapped to another threshold"
dict for {name master} $swapped { puts "  $name $master" }
report_stage 5_eco
report_worst_slack -min -digits 1
report_cell_mix
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  puts "ECO: timing is still not met after the swaps, and sign-off will list the misses"
}
write_swaps $swapped $build_dir/5_eco_swaps.txt
