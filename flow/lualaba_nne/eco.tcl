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
source flow/common/hold_swap.tcl
file delete $build_dir/5_eco_swaps.txt $build_dir/5_eco.odb
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  puts "ECO: setup and hold met, the routed database passes unchanged"
  write_swaps {} $build_dir/5_eco_swaps.txt
  exit
}

# Threshold swaps first, which move no wire
set swapped [swap_for_hold 3 20 8 $build_dir/5_route.spef [list $corner_slow $corner_fast]]
puts "ECO: [dict size $swapped] cells swapped to a slower threshold"
dict for {name master} $swapped { puts "  $name $master" }
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  report_stage 5_eco
  report_worst_slack -min -digits 1
  report_cell_mix
  write_swaps $swapped $build_dir/5_eco_swaps.txt
  exit
}

# Cells as they were, so that only new and resized ones move in legalization
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

# Only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# The router does not take an edited top incrementally. With only the touched nets' wires
# destroyed, its guides missed the pins of 1,387 untouched nets and it crashed, and with the
# route stage's pin access as well it had 258,820 markers at 40% of its first round. So every
# signal wire goes, and the top is routed again as in the route stage.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
pin_access
global_route -verbose
detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 16 -verbose 1
check_antennas -report_file $build_dir/reports/5_eco_antennas.rpt
if {![design_is_routed]} { error "unrouted nets after the ECO" }
save_stage 5_eco.odb

read_routed_parasitics 5_eco [list $corner_slow $corner_fast]
report_stage 5_eco
report_cell_mix
