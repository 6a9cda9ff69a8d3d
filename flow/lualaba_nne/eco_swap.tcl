# Threshold swaps on the rerouted database, which move no wire
source flow/common/session.tcl
set swaps $build_dir/5_eco_swap_swaps.txt

# Extraction drops the router's patches from a session's database, so the swaps go in from a
# session of their own, which reads no parasitics.
if {[info exists ::env(ECO_SWAP_STEP)] && $::env(ECO_SWAP_STEP) eq "apply"} {
  read_db $build_dir/5_eco_route.odb
  set block [ord::get_db_block]
  set channel [open $swaps]
  set count 0
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "ECO swap $line: no such cell or master" }
    if {![$inst swapMaster $master]} { error "ECO swap $line: the masters differ in pins" }
    incr count
  }
  close $channel
  puts "ECO swap: $count threshold swaps applied to the rerouted database"
  save_stage 5_eco_swap.odb
  exit
}

# The ECO route routes every signal wire again, which moved a path into an SRAM by 28 ps, so
# setup is judged once more on the new wires.
set corners [list $corner_slow $corner_fast]
open_stage 5_eco_route.odb $corners
set ::clock_tree_built 1
set_parasitic_models
set_cell_choices
set spef $build_dir/5_eco_route.spef
foreach corner $corners { read_spef -corner $corner $spef }
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $spef }
source /opt/signoff/sdc.tcl
# The reroute lengthens paths into the tiles too, and flat timing read one of them 2.0 ps short
# after swaps judged against the tiles' views alone, so the swaps keep the setup allowance.
source flow/lualaba_nne/margins.tcl
source flow/common/threshold_swap.tcl
report_stage 5_eco_swap_before
set swapped {}
set setup_target 15.0
if {[sta::worst_slack_cmd max] < $setup_target} {
  set swapped [swap_cells setup $setup_target 10 8 $spef $corners]
}
report_stage 5_eco_swap
puts "ECO swap: [dict size $swapped] cells swapped to a faster threshold"
dict for {name master} $swapped { puts "  $name $master" }
write_swaps $swapped $swaps
