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

# The slowest edge on the nets that a cell drives, in ps
proc net_worst_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}
if {$check eq "setup"} {
  read_routed_parasitics 5_route $corners
} else {
  foreach corner $corners { read_spef -corner $corner $build_dir/5_route.spef }
}
# Port budgets count from the register nearest the mean clock arrival, which the SDC picks
# as it is read. Read before any parasitics, it picked one 51 ps from the mean, so the
# constraints are read again now.
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $build_dir/5_route.spef }
source /opt/signoff/sdc.tcl
if {$check eq "setup"} {
  report_stage 5_route
  # The setup swaps work to the margins' setup allowance into the tiles, as the repairs do.
  source flow/lualaba_nne/margins.tcl
} else {
  source flow/lualaba_nne/margins.tcl
  # Hold swaps may spend setup slack down to sign-off's uncertainty, not below the allowance.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "nne_tile"} { unset_clock_uncertainty -setup [get_pins [$inst getName]/clk] }
  }
}

# Setup swaps aim 15 ps above the allowances, which leaves our target of 10 ps at sign-off some
# room for its own extraction. With a margin of 3 ps they stopped at +3.7 ps on a path that
# sign-off then read at +3.6 ps.
set setup_target 15.0

# Met timing leaves the routed database as it is.
if {[sta::worst_slack_cmd max] >= ($check eq "setup" ? $setup_target : 0) && [sta::worst_slack_cmd min] >= 0} {
  puts "ECO: setup and hold met after the $check session's start"
  write_swaps $swapped $swaps
  exit
}

# Threshold swaps, which move no wire. What they leave gets buffers in the ECO route stage,
# whose incremental route takes about as long as the whole detailed route.
if {$check eq "setup"} {
  set swapped [swap_cells setup $setup_target 10 8 $build_dir/5_route.spef $corners]
} else {
  set hold_swaps [swap_cells hold 3 20 8 $build_dir/5_route.spef $corners]

  # A slower threshold also slows the edges that a cell drives. Sign-off found three pins up to
  # 41 ps over the kit's 320 ps limit after hold swaps, so a hold swap is taken back where an edge
  # on its net passes 290 ps.
  set reverted 0
  dict for {name master} $hold_swaps {
    set inst [[ord::get_db_block] findInst $name]
    if {[net_worst_slew $inst] <= 290.0} continue
    set faster [other_master [$inst getMaster] 1]
    if {$faster eq ""} continue
    replace_cell $name [$faster getName]
    dict set hold_swaps $name [$faster getName]
    incr reverted
  }
  if {$reverted} {
    foreach corner $corners { read_spef -corner $corner $build_dir/5_route.spef }
  }
  puts "ECO: $reverted hold swaps taken back for their nets' slew"
  set swapped [dict merge $swapped $hold_swaps]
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
