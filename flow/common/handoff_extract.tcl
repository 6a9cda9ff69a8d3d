# Parasitics, netlist and abstract of a routed level for the hand-off
source flow/common/session.tcl
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_db $build_dir/6_final.odb
if {[[ord::get_db] hasHierarchy]} { error "6_final.odb keeps its hierarchy, which the flat SPEF and netlist would not match" }
set block [ord::get_db_block]

# Extraction as sign-off runs it. The kit has one set of rules, so the maximum RC of the
# slow corner and the minimum RC of the fast corner are the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
write_spef $handoff_dir/${design}_$corner_slow.spef
file copy -force $handoff_dir/${design}_$corner_slow.spef $handoff_dir/${design}_$corner_fast.spef

# Netlist without the cells that have no signal pins (taps, fill), as the timer reads it
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} continue
  set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] in {POWER GROUND} ? [continue] : $pin }}]
  if {![llength $signals]} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $handoff_dir/$design.v
puts "Netlist without [llength $physical] physical-only cells: [lsort $physical]"

# Abstract with every routing layer obstructed, except a strip along each edge that holds
# pins of that layer, where the wires of the level above reach them. The tile's comes from its views.
if {[info exists ::env(HANDOFF_ABSTRACT)] && $::env(HANDOFF_ABSTRACT)} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  foreach layer [layer_range M1 [lindex $signal_layers 1]] {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  set pin_reach 0.5
  set edges {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] <= [$die xMin]} { dict set edges $layer west 1 }
        if {[$box xMax] >= [$die xMax]} { dict set edges $layer east 1 }
        if {[$box yMin] <= [$die yMin]} { dict set edges $layer south 1 }
        if {[$box yMax] >= [$die yMax]} { dict set edges $layer north 1 }
      }
    }
  }
  set lef $handoff_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set start [string first "  OBS" $text]
  set obstruction [string range $text $start end]
  dict for {layer sides} $edges {
    set box [list 0 0 $width $height]
    if {[dict exists $sides west]} { lset box 0 $pin_reach }
    if {[dict exists $sides south]} { lset box 1 $pin_reach }
    if {[dict exists $sides east]} { lset box 2 [expr {$width - $pin_reach}] }
    if {[dict exists $sides north]} { lset box 3 [expr {$height - $pin_reach}] }
    if {![regsub "(LAYER $layer ;\\s+RECT)\\s+\[^;\]+;" $obstruction "\\1  $box ;" obstruction]} {
      error "the abstract has no obstruction on $layer"
    }
    puts "Pins on $layer at the [join [dict keys $sides] {, }] edge"
  }
  set channel [open $lef w]
  puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$obstruction
  close $channel
}
