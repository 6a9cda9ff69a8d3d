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

# Sign-off holds the registers at the ends of the scan chains within 50 ps of the mean clock
# arrival too, since they are port registers of scan_in and scan_out in func, and stitching puts
# the chains' ends wherever placement leaves them. An end register more than 45 ps early gets
# the two buffers above it on its clock path moved to the slower threshold, which moves no wire.
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $::corner_slow]} { return "" }
  return [sta::time_sta_ui [dict get $times clk $::corner_slow]]
}
proc slower_driver {pin} {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} { return "" }
  set cell [get_cells -of_objects $driver]
  if {![regexp {^(BUFx[0-9a-z]+_ASAP7_75t_)L$} [get_property $cell ref_name] -> stem]} { return "" }
  return [list [get_full_name $cell] ${stem}R [get_pins [get_full_name $cell]/A]]
}
set mean [mean_clock_arrival clk $corner_slow]
set end_pins {}
foreach path [find_timing_paths -to [get_ports scan_out*] -path_delay max -group_path_count 100 -endpoint_path_count 1 -scenes $corner_slow] {
  set cell [get_cells -of_objects [get_property $path startpoint]]
  if {[get_property $cell ref_name] ne "nne_tile"} { lappend end_pins [get_pins [get_full_name $cell]/CLK] }
}
foreach path [find_timing_paths -from [get_ports scan_in*] -path_delay max -group_path_count 100 -endpoint_path_count 1 -scenes $corner_slow] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  if {[get_property $cell ref_name] ne "nne_tile"} { lappend end_pins [get_pins [get_full_name $cell]/CLK] }
}
foreach pin $end_pins {
  set arrival [clock_arrival $pin]
  if {$arrival eq "" || $arrival >= $mean - 45.0} continue
  set above $pin
  foreach level {1 2} {
    set driver [slower_driver $above]
    if {$driver eq ""} break
    lassign $driver name master above
    dict set swapped $name $master
    puts [format "ECO swap: %s early at %.1f ps against a mean of %.1f ps, %s to %s" [get_full_name $pin] $arrival $mean $name $master]
  }
}
write_swaps $swapped $swaps
