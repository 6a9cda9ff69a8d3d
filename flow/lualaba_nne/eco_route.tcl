# Top ECO with buffers on the routed database, after the threshold swaps, with an incremental route
source flow/common/session.tcl
source flow/lualaba_nne/extract.tcl
set corners [list $corner_slow $corner_fast]
# A second pass starts from the first one's result, when that left port registers outside their
# window or hold misses once routed.
set pass [expr {[info exists ::env(ECO_ROUTE_PASS)] ? $::env(ECO_ROUTE_PASS) : 1}]
set input_stage [expr {$pass == 1 ? "5_eco" : "5_eco_route"}]
set input $build_dir/$input_stage.odb
set output $build_dir/5_eco_route.odb
set again $build_dir/5_eco_route.again

# Extraction drops the router's patches from the session's database (see eco.tcl), so the
# parasitics come from a session of their own, and this one only reads them.
if {[info exists ::env(ECO_ROUTE_STEP)] && $::env(ECO_ROUTE_STEP) eq "extract"} {
  open_stage $input_stage.odb $corners
  set_parasitic_models
  read_routed_parasitics $input_stage $corners
  exit
}

file delete $again
open_stage $input_stage.odb $corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_models
set_cell_choices
set spef $build_dir/$input_stage.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $input]} {
  error "ECO route: $spef is missing or older than $input_stage.odb"
}
foreach corner $corners { read_spef -corner $corner $spef }
# Port budgets count from the register nearest the mean clock arrival, which the SDC picks
# as it is read. Read before any parasitics, it picked one 51 ps from the mean, so the
# constraints are read again now.
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $spef }
set block [ord::get_db_block]

# Slew repair in ps and um, under the kit's 320 ps limit and the tile views' 60 ps
set slew_target 290.0
set tile_slew_target 52.0
# Sign-off holds the registers' clock pins to 60 ps at TT. The session has no TT, and an edge
# that a wire sets is hardly faster there than at SS: a register whose clock pin the tree raised
# to an upper net, 110 um from its driver, read 81.3 ps at SS and 79.2 ps at TT. Edges that a
# leaf buffer sets read up to 65 ps at SS and pass at TT.
set clock_slew_target 70.0
set long_wire 60.0
# A flop's or a tile's output cannot be upsized, so its wire takes a repeater sooner.
set short_wire 20.0
set weak_driver 150.0
# Hold targets in ps, and the setup slack that a delay cell must leave
set hold_target 5.0
set sample_hold_target 15.0
set setup_floor 60.0
set repair_buffer BUFx4_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_R

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

proc pin_center {iterm} {
  # A tile is 180 um tall, and its pins lie on its south edge.
  if {[[$iterm getInst] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_name {iterm} { return [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

proc db_pin {pin} { return [sta::sta_to_db_pin $pin] }

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Input pins over the slew target at any corner, with the tiles' own target on their pins and
# the clock's on the registers' clock pins. The SRAMs' pins keep their view's limit, which
# repair meets.
proc slew_misses {target tile_target clock_target} {
  set misses {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    set iterm [db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
      if {[[$inst getMaster] getName] ne "nne_tile" || $slew <= $tile_target} continue
    } elseif {[[$inst getMaster] isSequential] && [[$iterm getNet] getSigType] eq "CLOCK"
              && ![string match ICG* [[$inst getMaster] getName]]} {
      if {$slew <= $clock_target} continue
    } elseif {$slew <= $target} {
      continue
    }
    lappend misses [list $iterm $slew]
  }
  return $misses
}

# Hold endpoints under the target, launched and captured by clk at the fast corner. With both
# corners loaded, cfg_clk gets one corner's latency up to the clock mux at both, so its hold
# misses here are ones that sign-off, one corner at a time, does not see.
# Sign-off's shift mode counts the sample inputs from a mean about 20 ps earlier than func's, and
# read hold 8 ps worse there than func at the slow corner, so their endpoints keep a target of
# their own at that corner.
proc hold_misses {target {sample_target ""}} {
  global corner_fast corner_slow
  set misses {}
  foreach end [find_timing_paths -path_delay min -slack_max $target -group_path_count 200 \
                 -endpoint_path_count 1 -scenes $corner_fast] {
    set launch [get_property $end startpoint_clock]
    set capture [$end target_clk]
    if {$launch in {"" NULL} || $capture in {"" NULL}} continue
    if {[get_full_name $launch] ne "clk" || [get_full_name $capture] ne "clk"} continue
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    dict set misses [get_full_name $pin] [list $pin [$end slack]]
  }
  if {$sample_target ne ""} {
    foreach end [find_timing_paths -from [get_ports s_axis_smp_*] -path_delay min -slack_max $sample_target \
                   -group_path_count 200 -endpoint_path_count 1 -scenes $corner_slow] {
      set pin [$end pin]
      if {![dict exists $misses [get_full_name $pin]]} { dict set misses [get_full_name $pin] [list $pin [$end slack]] }
    }
  }
  return [dict values $misses]
}

# The next stronger drive of the same cell and flavour
proc stronger_master {master} {
  if {![regexp {^([A-Z0-9]+x)([0-9]+)(f?)(_ASAP7_75t_.*)$} [$master getName] -> stem drive suffix tail]} {
    return NULL
  }
  foreach step {2 1 4 6 8} {
    foreach ending [list $suffix "" f] {
      set other [[ord::get_db] findMaster $stem[expr {$drive + $step}]$ending$tail]
      if {$other eq "NULL"} continue
      if {![get_property [lindex [get_lib_cells */[$other getName]] 0] dont_use]} { return $other }
    }
  }
  return NULL
}

set edited {}
set added 0
proc note_edit {inst} {
  global edited
  dict set edited [$inst getName] 1
}

proc insert_near {buffer pins x y kind} {
  global block added
  set load_pins [lmap iterm $pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  insert_buffer -buffer_cell $buffer -load_pins $load_pins -location [list [microns $x] [microns $y]] \
    -buffer_name eco_$kind -net_name eco_${kind}_net
  incr added
  # insert_buffer appends a number to the name it is given
  set inst [[net_driver [[lindex $pins 0] getNet]] getInst]
  note_edit $inst
  return $inst
}

# Registers on the sample and decision ports, as the tree stage finds them
proc sample_register_clock_pins {} {
  set pins {}
  foreach path [find_timing_paths -from [get_ports s_axis_smp_*] -path_delay max -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max 1e6 -scenes $::corner_slow] {
    set end [$path pin]
    if {[get_property $end lib_pin_name] ne "D"} continue
    foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
      if {[get_property $pin lib_pin_name] eq "CLK"} { dict set pins [get_full_name $pin] $pin }
    }
  }
  return [dict values $pins]
}

proc decision_register_clock_pins {} {
  set pins {}
  foreach path [find_timing_paths -to [get_ports m_axis_dec_*] -path_delay max -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max 1e6 -scenes $::corner_slow] {
    foreach pin [[$path path] pins] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict set pins [get_full_name $pin] $pin
        break
      }
    }
  }
  return [dict values $pins]
}

proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk $::corner_slow]]
}

proc report_port_registers {label pins} {
  set mean [mean_clock_arrival clk $::corner_slow]
  set times [lmap pin $pins { clock_arrival $pin }]
  puts [format "ECO route: %s, %d port registers from %.1f to %.1f ps, mean of all registers %.1f ps" \
    $label [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# Timing before
report_stage 5_eco_route_before
puts [format "ECO route: worst hold slack %.1f ps at %s" [sta::time_sta_ui [sta::worst_slack_cmd min]] $corner_fast]
set slew_list [slew_misses $slew_target $tile_slew_target $clock_slew_target]
set hold_list [hold_misses $hold_target $sample_hold_target]
puts "ECO route: [llength $slew_list] pins over $slew_target ps, [llength $hold_list] clk hold endpoints under $hold_target ps at FF or $sample_hold_target ps from the sample inputs at SS"
foreach entry $slew_list { puts [format "  slew %s %.1f ps" [iterm_name [lindex $entry 0]] [lindex $entry 1]] }
foreach entry $hold_list { puts [format "  hold %s %.1f ps" [get_full_name [lindex $entry 0]] [sta::time_sta_ui [lindex $entry 1]]] }

# Sign-off holds the port registers within 50 ps of the mean arrival of all registers, and the
# tree stage puts the decision registers on that mean and the sample registers 20 ps ahead of
# it, with placement's parasitics. Routed, the sample registers under some clock gates drift,
# so leaf nets of early ones go behind a delay buffer, and late ones leave a delay buffer that
# the tree stage put ahead of them. In shift the mean falls by about 55 ps, since the AXI4-Lite
# registers join clk, so a late sample register also loses hold from its input there.
set port_tolerance 25.0
set sample_lead 20.0
set sample_tolerance 20.0
set sample_pins [sample_register_clock_pins]
set port_pins [concat $sample_pins [decision_register_clock_pins]]
report_port_registers "before" $port_pins
set port_mean [mean_clock_arrival clk $corner_slow]
set early_nets {}
set late_pins {}
foreach pin $port_pins {
  set arrival [clock_arrival $pin]
  set iterm [db_pin $pin]
  set centre $port_mean
  set tolerance $port_tolerance
  if {$pin in $sample_pins} {
    set centre [expr {$port_mean - $sample_lead}]
    set tolerance $sample_tolerance
  }
  if {$arrival < $centre - $tolerance} {
    dict lappend early_nets [[$iterm getNet] getName] $iterm
  } elseif {$arrival > $centre + $tolerance} {
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [string match clock_port_delay_* [[$driver getInst] getName]]} {
      lappend late_pins $iterm
    }
  }
}
puts "ECO route: [dict size $early_nets] clock nets of early port registers, [llength $late_pins] late port registers behind a delay buffer"

if {![llength $slew_list] && ![llength $hold_list] && ![dict size $early_nets] && ![llength $late_pins]} {
  if {$input ne $output} { file copy -force $input $output }
  puts "ECO route: nothing to repair, $input_stage.odb passes through unchanged"
  exit
}

# The guides of the route stage cover the wires of every net that the ECO leaves alone.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
read_guides $build_dir/[expr {$pass == 1 ? "5_route" : "5_eco_route"}].guide
global_route -start_incremental

# Port registers' clocks
set port_buffer BUFx8_ASAP7_75t_L
set port_added 0
dict for {name iterms} $early_nets {
  set source [$block findNet $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] eco_port_delay_${pass}_$port_added]
  set net [odb::dbNet_create $block eco_port_delay_${pass}_${port_added}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set xs {}
  set ys {}
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  note_edit $buffer
  incr port_added
  puts "ECO route: [$buffer getName] ahead of [llength $iterms] port registers on $name"
}
foreach iterm $late_pins {
  set delay [[net_driver [$iterm getNet]] getInst]
  set input [[$delay findITerm A] getNet]
  $iterm disconnect
  $iterm connect $input
  note_edit [$iterm getInst]
  puts "ECO route: [iterm_name $iterm] moved ahead of [$delay getName] to [$input getName]"
}
# A delay buffer left with no load goes.
set unloaded {}
foreach inst [$block getInsts] {
  if {![string match clock_port_delay_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1} { lappend unloaded $inst }
}
foreach inst $unloaded {
  set output [[$inst findITerm Y] getNet]
  puts "ECO route: [$inst getName] has no load left and is removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
if {$port_added || [llength $late_pins]} { report_port_registers "after the clock edits" $port_pins }

# Hold first, while every net still has its routed parasitics. A net that an edit touches loses
# them and reads fast, so the hold misses that a slew buffer may bring are judged after routing.
# A delay cell goes in front of each endpoint where setup leaves room for it.
for {set round 1} {$round <= 2} {incr round} {
  set hold_list [hold_misses $hold_target $sample_hold_target]
  if {![llength $hold_list]} break
  set count 0
  foreach entry $hold_list {
    set pin [lindex $entry 0]
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < $setup_floor} {
      puts "ECO route: [get_full_name $pin] keeps its hold miss, setup slack [format %.1f $setup] ps"
      continue
    }
    set iterm [db_pin $pin]
    lassign [pin_center $iterm] x y
    set inst [insert_near $delay_cell [list $iterm] $x $y hold]
    puts [format "ECO route: %s ahead of %s, hold slack %.1f ps" [$inst getName] [get_full_name $pin] \
      [sta::time_sta_ui [lindex $entry 1]]]
    incr count
  }
  if {!$count} break
}

# Slew: a stronger driver where its own edge is slow, and a buffer halfway along a long wire
set slew_nets {}
foreach entry $slew_list {
  set iterm [lindex $entry 0]
  dict lappend slew_nets [[$iterm getNet] getName] $iterm
}
dict for {name loads} $slew_nets {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    puts "ECO route: $name has no cell driver, left as it is"
    continue
  }
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set driver_slew [get_property $driver_pin slew_max]
  set driver_inst [$driver getInst]
  set fixed 0
  set weak $weak_driver
  foreach load $loads {
    if {[[$load getInst] isBlock]} { set weak $tile_slew_target }
  }
  if {$driver_slew > $weak && ![$driver_inst isBlock] && ![[$driver_inst getMaster] isSequential]} {
    set master [stronger_master [$driver_inst getMaster]]
    if {$master ne "NULL"} {
      puts "ECO route: [$driver_inst getName] [[$driver_inst getMaster] getName] to [$master getName]"
      replace_cell [$driver_inst getName] [$master getName]
      note_edit $driver_inst
      set fixed 1
    }
  }
  lassign [pin_center $driver] driver_x driver_y
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_center $load] x y
    lappend xs $x
    lappend ys $y
  }
  set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set length [microns [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]]
  # The tree stage puts a tile's clock delay buffer at the tile's origin, and legalization moved
  # tile 2's west of the SRAM beside it, 38 um from the pin. Such a buffer moves under the pin,
  # which puts the wire ahead of it on the trunk.
  set tile_clock [expr {[llength $loads] == 1 && [[[lindex $loads 0] getInst] isBlock]
                        && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 2}]
  if {$tile_clock && $length > $short_wire && ![[$driver_inst getMaster] isSequential]} {
    $driver_inst setLocation $load_x [expr {$load_y - [ord::microns_to_dbu 3.0]}]
    $driver_inst setPlacementStatus PLACED
    note_edit $driver_inst
    puts [format "ECO route: %s moved under %s, %.0f um from it" [$driver_inst getName] \
      [iterm_name [lindex $loads 0]] $length]
    continue
  }
  if {$length > $long_wire || (!$fixed && $length > $short_wire)} {
    set inst [insert_near $repair_buffer $loads [expr {($driver_x + $load_x) / 2}] \
      [expr {($driver_y + $load_y) / 2}] slew]
    puts [format "ECO route: %s on %s, halfway along %.0f um" [$inst getName] $name $length]
    set fixed 1
  }
  if {!$fixed} {
    puts [format "ECO route: %s left as it is, %.0f um from its driver %s" $name $length [iterm_name $driver]]
  }
}

if {![dict size $edited]} {
  if {$input ne $output} { file copy -force $input $output }
  puts "ECO route: no cell could be added or resized, $input_stage.odb passes through unchanged"
  exit
}

# Only the new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $edited [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
if {[info exists ::env(ECO_ROUTE_STEP)] && $::env(ECO_ROUTE_STEP) eq "plan"} {
  estimate_parasitics -placement
  report_port_registers "planned, placement parasitics on every net" $port_pins
  report_stage 5_eco_route_planned
  exit
}

# Every signal wire is routed again from the guides. An incremental detailed route stopped on
# DRT-1231 at pins beside new cells, on nets that the ECO had not touched, and took an hour
# where a route from the guides takes half that.
set touched 0
set destroyed 0
dict for {name flag} $edited {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { incr touched }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "ECO route: $added cells added, [dict size $edited] placed, $touched pins of theirs on signal nets, wires of $destroyed nets destroyed"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_eco_route_congestion.rpt
write_guides $build_dir/5_eco_route.guide

# Detailed route. It can stop on a pin without access point (DRT-1231) of a net that was not
# touched, which then gets its wire destroyed and the route runs again.
set drc_report $build_dir/reports/5_eco_route_drc.rpt
set stage_log $build_dir/logs/eco_route.log
set started [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  file delete $drc_report
  if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1} message]} break
  # The error carries only its code, and the pin's name is in the stage's log.
  set pin_name ""
  if {![regexp {Pin (\S+) does not have access point} $message -> pin_name] && [file exists $stage_log]} {
    set channel [open $stage_log]
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]] {
      set pin_name $pin
    }
    close $channel
  }
  if {$attempt >= 4 || $pin_name eq ""} {
    error "ECO route: detailed route stopped: $message"
  }
  set net ""
  if {[regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst ne "NULL"} { set net [[$inst findITerm $term_name] getNet] }
  }
  if {$net eq "" || $net eq "NULL"} { set net [[$block findBTerm $pin_name] getNet] }
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "ECO route: DRT-1231 on $pin_name, whose net has no wire" }
  puts "ECO route: DRT-1231 on $pin_name, wire of [$net getName] destroyed, attempt [expr {$attempt + 1}]"
  odb::dbWire_destroy [$net getWire]
}
set minutes [expr {([clock seconds] - $started) / 60.0}]
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts [format "ECO route: detailed route took %.1f minutes, %d markers" $minutes $markers]
if {$markers} { error "ECO route: $markers routing markers remain, see $drc_report" }
check_antennas -report_file $build_dir/reports/5_eco_route_antennas.rpt
if {![design_is_routed]} { error "ECO route: unrouted nets after detailed route" }
save_stage 5_eco_route.odb

# Timing after, on the new wires. The database is saved, so extraction may change the session's.
read_routed_parasitics 5_eco_route $corners
report_stage 5_eco_route
puts [format "ECO route: worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set slew_list [slew_misses $slew_target $tile_slew_target $clock_slew_target]
set hold_list [hold_misses 0.0 0.0]
puts "ECO route: after routing, [llength $slew_list] pins over $slew_target ps, [llength $hold_list] clk hold endpoints under 0 ps"
foreach entry $slew_list { puts [format "  slew %s %.1f ps" [iterm_name [lindex $entry 0]] [lindex $entry 1]] }
foreach entry $hold_list { puts [format "  hold %s %.1f ps" [get_full_name [lindex $entry 0]] [sta::time_sta_ui [lindex $entry 1]]] }
report_port_registers "after routing" $port_pins

# Slew buffers on clock nets and the reroute move the port registers' clocks after they were
# centred: in one run a buffer on a 192 um tree net took 32 sample registers 75 ps ahead of the
# mean. A second pass then centres them on the routed parasitics.
set port_window 45.0
set port_mean [mean_clock_arrival clk $corner_slow]
set outside [llength [lmap pin $port_pins {
  expr {abs([clock_arrival $pin] - $port_mean) > $port_window ? $pin : [continue]}
}]]
if {$outside || [llength $hold_list]} {
  puts "ECO route: pass $pass leaves $outside port registers over $port_window ps from the mean and [llength $hold_list] hold misses"
  if {$pass == 1} {
    set channel [open $again w]
    puts $channel "$outside [llength $hold_list]"
    close $channel
  }
}
report_check_types -max_slew -violators -digits 1
report_cell_mix
