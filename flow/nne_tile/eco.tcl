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

source flow/common/threshold_swap.tcl
source flow/common/clock.tcl
file delete $build_dir/5_eco_swaps.txt
write_spef $build_dir/5_route.spef

# Port skew counts from the mean clock arrival of all registers, and the registers right under
# the root gate run early (runs/tile_clock_2.rst). Sign-off read cand_valid 50.5 ps before the
# mean at SS. The last two tree levels above every register more than 40 ps early take the next
# slower threshold, which moves no wire, and are kept only while setup and hold hold.
set early_limit 40.0
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set times [lmap {pin corners} $latencies { expr {[dict get $corners $corner_slow] * 1e12} }]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set clock_swaps {}
dict for {pin corners} $latencies {
  if {[dict get $corners $corner_slow] * 1e12 > $mean - $early_limit} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set slower [other_master [$inst getMaster] -1]
    if {$slower ne ""} { dict set clock_swaps [$inst getName] [$slower getName] }
    set net [[$inst findITerm A] getNet]
  }
}
puts [format "ECO: mean clock arrival %.1f ps, %d clock buffers above early registers" $mean [dict size $clock_swaps]]
if {[dict size $clock_swaps]} {
  set before [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
  dict for {name master} $clock_swaps { replace_cell $name $master }
  foreach corner [list $corner_slow $corner_fast] { read_spef -corner $corner $build_dir/5_route.spef }
  set after [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
  if {[lindex $after 0] < min(0.0, [lindex $before 0]) || [lindex $after 1] < min(0.0, [lindex $before 1])} {
    puts "ECO: the clock buffer swaps break timing and are taken back"
    dict for {name master} $clock_swaps {
      set inst [[ord::get_db_block] findInst $name]
      replace_cell $name [[other_master [$inst getMaster] 1] getName]
    }
    foreach corner [list $corner_slow $corner_fast] { read_spef -corner $corner $build_dir/5_route.spef }
    set clock_swaps {}
  }
  dict for {name master} $clock_swaps { puts "  $name $master" }
  report_clock_branches $corner_slow
}

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "ECO: nothing else to repair"
  write_swaps $clock_swaps $build_dir/5_eco_swaps.txt
  exit
}

# The router does not take an edited tile incrementally: with the touched nets' wires destroyed
# and a fresh global route, its first round reported 289,635 markers at 30%. Hold is repaired
# by threshold swaps instead, which leave every wire in place.
# Hold inside a tile reads a few ps worse in flat timing, hence the margin.
set swapped [swap_cells hold 6 20 8 $build_dir/5_route.spef [list $corner_slow $corner_fast]]
puts "ECO: [dict size $swapped] cells swapped to a slower threshold"
dict for {name master} $swapped { puts "  $name $master" }
report_stage 5_eco
report_worst_slack -min -digits 1
report_cell_mix
write_swaps [dict merge $clock_swaps $swapped] $build_dir/5_eco_swaps.txt
