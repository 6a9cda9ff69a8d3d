# Liberty model of a routed level at one corner, in the functional mode
source flow/common/session.tcl
set corner $::env(VIEW_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
open_stage 6_final.odb [list $corner]

# write_timing_model counts a clock pin's driving cell into every arc, so the model is
# written with the clock pins undriven.
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell {args} {
  set data [all_inputs -no_clocks]
  set ports [lmap port [lindex $args end] { expr {$port in $data ? $port : [continue]} }]
  if {[llength $ports]} { set_driving_cell_on_all {*}[lrange $args 0 end-1] $ports }
}
# The flow's reading, as for the views that the level above was signed off with: the scan
# ports are free of case analysis, so the model keeps the arcs of the chains.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $handoff_dir/${design}_$corner.spef

# Derates. write_timing_model leaves them out of every arc, so that a model written with them
# is the same file, and the level above derates the model's delay arcs with its own OCV. They
# are removed, so that the model's figures are plainly the corner's delays.
set model_derates [expr {[info exists ::env(MODEL_DERATES)] ? $::env(MODEL_DERATES) : "removed"}]
if {$model_derates eq "removed"} {
  unset_timing_derate
} elseif {$model_derates ne "kept"} {
  error "MODEL_DERATES is kept or removed, not $model_derates"
}
puts "Derates of the constraints $model_derates"

# One corner is loaded: with several, every view gets the slow clock-to-output.
set lib $handoff_dir/${design}_$corner.lib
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
# so its inputs get a limit of 60 ps, as the tile's views in the flow do.
regsub -all {(direction : input;)} $text "\\1\n      max_transition : 60;" text

# A clock forwarded to an output port (cfg_clk_out) becomes a clock of the model's own, with
# timing groups related to the port itself, which readers drop. The groups go, and the port
# is left without an arc. Its timing is in the netlist with its parasitics and constraints.
proc drop_timing_group {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  set related [string first "related_pin : \"$pin\";" $text $start]
  set end [string first "\n    pin(" $text $start]
  if {$start < 0 || $related < 0 || ($end >= 0 && $related > $end)} { return $text }
  set group [string last "timing() \{" $text $related]
  set depth 0
  for {set at [expr {$group + 9}]} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} break }
    }
  }
  puts "Dropped the timing group of $pin related to itself"
  return [string replace $text [string last "\n" $text $group] $at]
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port ne "" && [get_property $port direction] eq "output"} {
      while {[set dropped [drop_timing_group $text [get_full_name $source]]] ne $text} { set text $dropped }
    }
  }
}
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
