# OpenROAD session set-up shared by every stage

set block $::env(BLOCK)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
source flow/common/platform.tcl
# A run-time copy of the settings may stand in for an experiment.
source [expr {[info exists ::env(SETUP)] ? $::env(SETUP) : "flow/$block/setup.tcl"}]
file mkdir $build_dir/reports $build_dir/logs

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

proc read_timing_views {{corners {}}} {
  global corner_slow macro_libs
  if {$corners eq ""} { set corners [list $corner_slow] }
  source [file join $::kit_dir liberty_suppressions.tcl]
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
    foreach macro_lib $macro_libs { read_liberty -corner $corner [dict get $macro_lib $corner] }
  }
}

proc open_netlist {netlist {corners {}}} {
  global design
  read_timing_views $corners
  read_physical_views
  read_verilog $netlist
  link_design $design
}

proc open_stage {name {corners {}}} {
  global build_dir
  read_timing_views $corners
  read_db $build_dir/$name
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name
}

# The flow times scan shift paths at the functional period, so scan_en is free of case analysis
# here. Sign-off times scan_en in shift, where it switches between shift and capture at the
# 5 ns period with the shift constraints' input budget. The flow has only the functional clock,
# so it gives scan_en that budget and five cycles for setup, with hold on the launch edge.
proc read_constraints {{mode ""}} {
  global sdc_files flow_mode scan_enable scan_enable_budget
  if {$mode eq ""} { set mode $flow_mode }
  read_sdc [dict get $sdc_files $mode]
  if {$mode ne $flow_mode} return
  set port [get_ports $scan_enable]
  unset_case_analysis $port
  set_input_delay {*}[at_mean_arrival clk] -max $scan_enable_budget $port
  set_multicycle_path -setup 5 -from $port
  set_multicycle_path -hold 4 -from $port
}

proc set_parasitic_models {} {
  global kit_dir upper_layer_resistance signal_layers clock_layers
  source [file join $kit_dir setRC.tcl]
  # The kit's clock estimate is an average of thin layers, our trees run on M5.
  set_wire_rc -clock -layer M5
  dict for {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc set_cell_choices {} {
  global dont_use_physical
  set_dont_use $dont_use_physical
}

proc report_stage {name} {
  global build_dir
  set file $build_dir/reports/$name.rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $file
  report_checks -path_delay min -group_path_count 2 -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_design_area >> $file
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "%s: worst setup slack %.1f ps, total negative slack %.1f ps" $name $worst $total]
}

# Logic cells by threshold flavour, taps and fill left out
proc report_cell_mix {} {
  global vt_tags
  set counts [dict create LVT 0 RVT 0 SLVT 0]
  set area 0.0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    dict for {vt tag} $vt_tags {
      if {[string match *_ASAP7_75t_$tag $name]} { dict incr counts $vt }
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr total
  }
  set share [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0}]
  puts [format "Cells %d, area %.1f um2, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total $area \
    [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $share]
  return $share
}

# A layout picture, cells and signal pins without the supply grid
proc save_layout_image {path {pixels 800}} {
  set box [[ord::get_db_block] getDieArea]
  set longest [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
  save_image -resolution [expr {$longest / $pixels}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/* false} -display_option {Layers/M4 true} -display_option {Layers/M5 true} \
    [file normalize $path]
}
