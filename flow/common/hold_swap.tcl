# Hold repair on a routed database by threshold swaps
#
# A cell on a failing hold path takes the next slower flavour (SLVT to LVT, LVT to RVT). The
# flavours share their footprint and pins, so no wire moves and the extracted parasitics still
# hold. Times are in ps. A cell is swapped only while its own setup slack stays above the floor.

proc slower_master {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem tag]} { return "" }
  set next [expr {$tag eq "SL" ? "L" : "R"}]
  set slower [[ord::get_db] findMaster $stem$next]
  if {$slower eq "NULL" || [$slower getWidth] != [$master getWidth]} { return "" }
  return $slower
}

proc pin_setup_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

proc swap_for_hold {hold_margin setup_floor rounds spef corners} {
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    # Names first, since a swap leaves the found paths stale
    set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 -endpoint_path_count 1]
    set end_count [llength $ends]
    set candidates {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        # Data path only: a path's pins begin with its launch clock tree
        if {[get_property $pin direction] ne "output" || [llength [get_property $pin clocks]]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        # A slower flop would also need more hold time at its own inputs
        if {[$inst isBlock] || [[$inst getMaster] isSequential]} continue
        dict set candidates [$inst getName] [get_full_name $pin]
      }
    }
    set ends {}
    set count 0
    set round_swaps {}
    dict for {name pin} $candidates {
      if {[dict exists $swapped $name]} continue
      set inst [[ord::get_db_block] findInst $name]
      set slower [slower_master [$inst getMaster]]
      if {$slower eq "" || [pin_setup_slack [get_pins $pin]] < $setup_floor} continue
      dict set round_swaps $name [[$inst getMaster] getName]
      replace_cell $name [$slower getName]
      dict set swapped $name [$slower getName]
      incr count
    }
    # replace_cell drops the swapped cells' nets to estimates, so the wires' own parasitics are
    # read again.
    foreach corner $corners { read_spef -corner $corner $spef }
    # A round that costs setup is taken back whole
    if {[sta::worst_slack_cmd max] < 0} {
      dict for {name master} $round_swaps {
        replace_cell $name $master
        dict unset swapped $name
      }
      foreach corner $corners { read_spef -corner $corner $spef }
      puts "hold swap round $round: $count swaps taken back, setup would fail"
      break
    }
    puts "hold swap round $round: $end_count endpoints below $hold_margin ps, $count cells swapped"
    if {!$count} break
  }
  return $swapped
}

# Extraction drops the router's patches from the session's database, so the ECO session only
# lists its swaps, and a session without extraction applies them to the routed database.
proc write_swaps {swapped path} {
  set channel [open $path w]
  dict for {name master} $swapped { puts $channel "$name $master" }
  close $channel
}
