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
# ports are free of case analysis, so the model keeps the arcs of the chains and of scan_en,
# which the level above times in shift.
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
# gets a combinational arc from the block's clock input (clk) instead, measured below.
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
set forwarded {}
set clock_inputs {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port eq ""} continue
    if {[get_property $port direction] eq "output"} {
      while {[set dropped [drop_timing_group $text [get_full_name $source]]] ne $text} { set text $dropped }
      dict set forwarded [get_full_name $port] [get_full_name $clock]
    } elseif {![get_property $clock is_generated]} {
      lappend clock_inputs [get_full_name $port]
    }
  }
}

# Arcs of the forwarded clocks, at each load of the model's own template
if {[dict size $forwarded]} {
  set clock_inputs [lsort -unique $clock_inputs]
  if {[llength $clock_inputs] != 1} {
    error "A forwarded clock needs one clock input to relate its arc to, not [llength $clock_inputs]"
  }
  set related [lindex $clock_inputs 0]
  if {![regexp {lu_table_template\(template_1\) \{[^\}]*index_1\("([^"]+)"\)} $text -> index]} {
    error "No index of template_1 in $lib"
  }
  if {![regexp {time_unit\s*:\s*"(\d+)([fpn])s"} $text -> time_count time_prefix]
      || ![regexp {capacitive_load_unit\s*\((\d+),\s*([fpn])[fF]\)} $text -> load_count load_prefix]} {
    error "No time or capacitance unit in $lib"
  }
  set prefixes {f 1e-15 p 1e-12 n 1e-9}
  set time_unit [expr {$time_count * [dict get $prefixes $time_prefix]}]
  set load_unit [expr {$load_count * [dict get $prefixes $load_prefix]}]
  # As in the model's other arcs, without derates
  unset_timing_derate
  set loads [lmap load [split $index ,] { string trim $load }]
  dict for {name clock} $forwarded {
    set port [get_ports $name]
    set pin_start [string first "pin(\"$name\")" $text]
    regexp -start $pin_start {capacitance : ([0-9.]+);} $text -> pin_capacitance
    set sdc_load [sta::port_ext_pin_cap $port max]
    set tables {}
    # Readers add the pin's own capacitance to the load they put on it, so the index counts it,
    # and the loads below it, out of their reach, continue the line of the first two.
    foreach load $loads {
      if {$load < $pin_capacitance} continue
      set_load [sta::capacitance_sta_ui [expr {($load - $pin_capacitance) * $load_unit}]] $port
      # OpenSTA keeps a net's reduced parasitics through set_load, and write_timing_model
      # leaves the output nets without theirs, so the SPEF is read again at every load.
      read_spef $handoff_dir/${design}_$corner.spef
      sta::delays_invalid
      sta::arrivals_invalid
      sta::worst_slack_cmd max
      set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
      foreach edge {rise fall} {
        set latency [dict values [dict filter [::clock_arrival::edges $vertex $edge max] key [list $clock * $edge]]]
        if {![llength $latency]} { error "No $edge arrival of clock $clock at $name" }
        dict lappend tables cell_$edge [format %.5f [expr {[lindex $latency 0] / $time_unit}]]
        dict lappend tables ${edge}_transition [format %.5f [expr {[$vertex slew $edge max] / $time_unit}]]
      }
    }
    set_load [sta::capacitance_sta_ui $sdc_load] $port
    set below [expr {[llength $loads] - [llength [dict get $tables cell_rise]]}]
    if {$below > [llength $loads] - 2} { error "Fewer than two loads of template_1 above the capacitance of $name" }
    lassign [lrange $loads $below end] near far
    dict for {table values} $tables {
      set slope [expr {([lindex $values 1] - [lindex $values 0]) / ($far - $near)}]
      set extended [lmap load [lrange $loads 0 $below-1] { format %.5f [expr {[lindex $values 0] - ($near - $load) * $slope}] }]
      dict set tables $table [concat $extended $values]
    }
    set group "      timing() \{\n        related_pin : \"$related\";\n"
    append group "        timing_sense : positive_unate;\n        timing_type : combinational;\n"
    foreach table {cell_rise rise_transition cell_fall fall_transition} {
      append group "        $table\(template_1) \{\n          index_1(\"$index\");\n"
      append group "          values(\"[join [dict get $tables $table] ,]\");\n        \}\n"
    }
    append group "      \}\n"
    set end [string first "\n    \}" $text $pin_start]
    set text [string replace $text $end $end "\n$group"]
    puts "Arc of $name from $related, rise [dict get $tables cell_rise], fall [dict get $tables cell_fall]"
  }
}
regsub {comment\s*: "";} $text "comment : \"Generated by flow/common/handoff_liberty.tcl from build/$design/6_final.odb\";" text
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
