# Scan flop replacement and chain stitching, by odb

proc excluded_from_scan {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Each plain flop becomes its scan twin with the same name, nets and place.
# The scan input stays open until the chains are stitched.
proc replace_scan_flops {} {
  global scan_masters scan_enable
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_masters $master_name] || [excluded_from_scan $name]} continue
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master_name]] $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr count
  }
  puts "Scan replacement: $count flops"
  return $count
}

# Scan flops by their scan pins, since timing repair may have resized them to any drive
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
    if {![excluded_from_scan [$inst getName]]} { lappend flops $inst }
  }
  return $flops
}

# Centre of an instance or a port
proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest neighbour order from the chain's scan input, finishing each clock gate's flops before
# moving on. A link between two gates' flops sees their branches apart from the root down, and
# its hold then takes delay cells against the derates on both branches.
proc order_chain {flops start} {
  set left {}
  foreach flop $flops {
    set clock [[$flop findITerm CLK] getNet]
    lappend left [list $flop {*}[center $flop] [expr {$clock eq "NULL" ? "" : [$clock getName]}]]
  }
  lassign $start x y
  set group ""
  set order {}
  while {[llength $left]} {
    set best -1
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {[lindex $entry 3] ne $group} { set distance [expr {$distance + 1e15}] }
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $left $best] flop x y group
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return $order
}

# Chains are stitched by location after global placement, split into bands of equal size from west to east.
# SDFH has only QN, so each link inverts, which the shift patterns absorb.
proc stitch_scan_chains {} {
  global scan_chains scan_output_buffer
  set block [ord::get_db_block]
  set flops {}
  foreach flop [scan_flops] { lappend flops [list $flop {*}[center $flop]] }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $scan_chains]
  set total [llength $flops]
  set chain 0
  foreach ports $scan_chains {
    lassign $ports input output
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lmap entry [lrange $flops $first $last] { lindex $entry 0 }]
    set input_term [$block findBTerm $input]
    set output_term [$block findBTerm $output]
    set order [order_chain $members [center $input_term]]

    set previous [$input_term getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set output_pin [$flop findITerm QN]
      if {[$output_pin getNet] eq "NULL"} {
        $output_pin connect [odb::dbNet_create $block [$flop getName]_scan]
      }
      set previous [$output_pin getNet]
    }

    # The RTL ties the scan output low until now. The chain ends on a buffer of its own beside
    # the port, since the last flop's output also drives logic and stitching comes after buffer_ports.
    set tie_net [$output_term getNet]
    $output_term disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_output_buffer] scan_output_buffer_$chain]
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block scan_output_$chain]
    [$buffer findITerm Y] connect $port_net
    $output_term connect $port_net
    lassign [center $output_term] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    remove_unloaded_tie $tie_net
    puts "Scan chain $chain: [llength $order] flops from $input to $output"
    incr chain
  }
}

proc remove_unloaded_tie {net} {
  global tie_low tie_high
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} return
  set driver [[lindex $iterms 0] getInst]
  if {[[$driver getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
