# Top timing ECO on the routed database, from the slow and fast corners at once
source flow/common/session.tcl
source flow/lualaba_nne/extract.tcl
# Setup swaps and hold swaps run in sessions of their own. The timer stopped on an assertion
# (sta::TableBlock) when hold swaps followed setup swaps in one session, and when a session
# applied earlier swaps to its database. So the hold session opens the database to which the
# setup swaps were applied, and lists them with its own.
set check $::env(ECO_CHECK)
set swaps $build_dir/5_eco_swaps.txt
set swapped {}
if {$check eq "setup"} {
  open_stage 5_route.odb [list $corner_slow $corner_fast]
} else {
  open_stage 5_eco.odb [list $corner_slow $corner_fast]
  set channel [open $swaps]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line ne ""} { dict set swapped {*}$line }
  }
  close $channel
  puts "ECO: [dict size $swapped] setup swaps in the database"
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_models
set_cell_choices
set corners [list $corner_slow $corner_fast]
source flow/common/threshold_swap.tcl
if {$check eq "setup"} {
  read_routed_parasitics 5_route $corners
  report_stage 5_route
} else {
  foreach corner $corners { read_spef -corner $corner $build_dir/5_route.spef }
}

# Met timing leaves the routed database as it is.
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  puts "ECO: setup and hold met after the $check session's start"
  write_swaps $swapped $swaps
  exit
}

# Threshold swaps, which move no wire. Buffers would need their nets routed again, and the
# detailed router does not take an edited top incrementally: with the touched nets' wires
# destroyed, its guides missed the pins of 1,387 untouched nets and it crashed, and with the
# route stage's pin access as well it had 258,820 markers at 40% of its first round.
if {$check eq "setup"} {
  set swapped [swap_cells setup 3 10 8 $build_dir/5_route.spef $corners]
} else {
  set swapped [dict merge $swapped [swap_cells hold 3 20 8 $build_dir/5_route.spef $corners]]
  report_stage 5_eco
  report_worst_slack -min -digits 1
  report_cell_mix
}
puts "ECO: [dict size $swapped] cells swapped to another threshold after the $check session"
dict for {name master} $swapped { puts "  $name $master" }
if {$check eq "hold" && ([sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0)} {
  puts "ECO: timing is still not met after the swaps, and sign-off will list the misses"
}
write_swaps $swapped $swaps
