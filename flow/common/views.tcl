# Abstract of a placed block for the level above, one corner a session
source flow/common/session.tcl
source flow/common/extract.tcl
set corner $::env(VIEW_CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "3_place.odb"}]
open_stage $stage [list $corner]

# write_timing_model counts a clock pin's driving cell into every arc, so the views leave
# the clock pins undriven.
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell {args} {
  set data [all_inputs -no_clocks]
  set ports [lmap port [lindex $args end] { expr {$port in $data ? $port : [continue]} }]
  if {[llength $ports]} { set_driving_cell_on_all {*}[lrange $args 0 end-1] $ports }
}

# From the clock tree stage on, the views carry the tree's latency.
set tree_built [expr {[string index [file tail $stage] 0] >= 4}]
set ::clock_tree_built $tree_built
read_constraints
if {$tree_built} { set_propagated_clock [all_clocks] }
set_parasitic_models
if {[string index [file tail $stage] 0] >= 5} {
  extract_routed_parasitics [list $corner]
} else {
  estimate_parasitics -placement
}
file mkdir $build_dir/views

# One corner is loaded: with several, every view gets the slow clock-to-output.
set lib $build_dir/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib

# The model lists the supplies as plain inputs, which the level above would see as
# unconnected signal pins, and leaves the area without its semicolon.
set channel [open $lib]
set text [read $channel]
close $channel
foreach supply {VDD VSS} {
  regsub [format {\s*pin\("%s"\) \{[^\}]*\}} $supply] $text "" text
}
regsub {(area : [0-9.]+) *\n} $text "\\1;\n" text
# The model's setup and hold checks are scalars, taken at the edge of the SDC's driving cell,
# and flat timing read a 142 ps edge at a tile's pin cost 70 ps of setup that the view did not
# see. The inputs get a limit of 60 ps, so that the level above keeps to edges near it.
regsub -all {(direction : input;)} $text "\\1\n      max_transition : 60;" text
set channel [open $lib w]
puts -nonewline $channel $text
close $channel

if {$corner eq $corner_slow} {
  # The block routes every signal layer, so the level above gets them all obstructed,
  # except a strip along the pin edge of the pin layer, where its wires reach the pins.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  foreach layer [layer_range M1 [lindex $signal_layers 1]] {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  set lef $build_dir/views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set pin_reach 0.5
  set obstruction [string range $text [string first "  OBS" $text] end]
  regsub "(LAYER $pin_layer_vertical ;\\s+RECT\\s+\\S+\\s+)\\S+" $obstruction "\\1$pin_reach" carved
  set channel [open $lef w]
  puts -nonewline $channel [string range $text 0 [expr {[string first "  OBS" $text] - 1}]]$carved
  close $channel
}
