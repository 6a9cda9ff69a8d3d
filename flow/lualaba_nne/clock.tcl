# Top clock tree, then setup and hold repair with the tree in place
source flow/common/session.tcl
source flow/common/clock.tcl
open_stage 3_place.odb [list $corner_slow $corner_fast]
read_constraints
set_parasitic_models
set_cell_choices
estimate_parasitics -placement
set block [ord::get_db_block]

# test_mode is held in the flow, so buffer_ports passes over it and repair_design does not see
# its port net, which runs to all eight tiles and the clock mux. It gets a buffer and a repair
# with the hold released.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets test_mode] -buffer_name test_mode_buffer \
  -net_name test_mode_buffered
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

# The tree builder counts the clock gates as macros beside the tiles and balances neither against
# the other, so the tiles' registers came out 500 ps from ours. It would also clock the SRAMs well
# ahead of the flops that talk to them. So the tree is built for our registers alone, and the
# SRAMs and tiles join it afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks $pin
  $pin disconnect
}

# The tree builder takes cfg_clk, defined on the clock mux's gate, for a clock of its own and
# holds it 450 ps behind clk with a chain of delay buffers. Without it the mux is one more gate
# in clk's tree, which the specification asks for. The constraints come back after the tree.
delete_generated_clock [get_clocks {cfg_clk cfg_clk_out}]
# The builder takes the clock gates for macros and clusters them four at a time over up to 350 um
# by default, so that one buffer drove gates across half the die. Clusters of 50 um keep a
# tile's bank gate with its neighbours.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -macro_clustering_max_diameter 50 -repair_clock_nets
# One leaf reached a register 60 um from its buffer, which gave 100 ps of clock slew at the
# typical corner. A run with clusters of at most 30 um instead ran out of hold buffers below.
repair_clock_nets -max_wire_length 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffers on the free-running clk: no clock gate, and so not the cfg_clk mux either, above them
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc on_free_clock {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [input_net $inst]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 0 }
  }
  return 0
}

proc drives_registers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[regexp {DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc free_clock_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [on_free_clock $inst]} { lappend found $inst }
  }
  return $found
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A view of a placed tile has an ideal clock inside, with no early figure and a late one that
# is only the unbuffered clock net's, so it counts as no insertion delay.
proc view_insertion {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set figures {}
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    dict set figures $side [expr {[regexp $pattern $text -> delay] ? $delay : 0.0}]
  }
  if {[dict get $figures min] == 0.0} {
    puts "No clock tree inside the tile view $lib"
    return 0.0
  }
  return [dict get $figures max]
}

proc clock_arrival {pin} {
  global corner_slow
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk $corner_slow]]
}

proc pin_arrival {iterm} {
  return [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return [pin_arrival $iterm] }
  }
  error "[$net getName] has no load"
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clock_buffer {master name input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}

proc legalize {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Moves a clock pin from its net to the input net of that net's buffer, one level up the tree
proc raise_clock_pin {iterm} {
  global raise_limit
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
  set net [$input getNet]
  set source [$net getFirstOutput]
  if {[info exists raise_limit] && $source ne "NULL" && [distance [$source getInst] $iterm] > $raise_limit} { return 0 }
  $iterm disconnect
  $iterm connect $net
  return 1
}

set tile_pins {}
set sram_pins {}
foreach pin $macro_clocks {
  if {[[[$pin getInst] getMaster] getName] eq "nne_tile"} {
    lappend tile_pins [list $pin [lindex [center $pin] 0]]
  } else {
    lappend sram_pins $pin
  }
}
set tile_pins [lmap entry [lsort -integer -index 1 $tile_pins] { lindex $entry 0 }]

# Our registers' tree moves behind a chain of buffers at the clock port, which later lets its
# arrival wait for the tiles' own trees.
set port_net [[$block findBTerm clk] getNet]
lassign [center [$block findBTerm clk]] port_x port_y

# Chains of delay buffers between a clock net's driver and its loads, lengthened at the head
proc start_chain {name net x y} {
  set tail [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $tail setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $tail
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    $bterm disconnect
    $bterm connect $tail
  }
  return [dict create name $name source $net tail $tail buffers {} x $x y $y]
}

proc lengthen_chain {chain_name} {
  upvar #0 $chain_name chain
  global delay_buffer
  set buffers [dict get $chain buffers]
  set index [llength $buffers]
  set buffer [clock_buffer $delay_buffer [dict get $chain name]_$index [dict get $chain source]]
  set output [[$buffer findITerm Y] getNet]
  if {$index == 0} {
    foreach iterm [[dict get $chain tail] getITerms] { $iterm disconnect; $iterm connect $output }
    foreach bterm [[dict get $chain tail] getBTerms] { $bterm disconnect; $bterm connect $output }
    odb::dbNet_destroy [dict get $chain tail]
    dict set chain tail $output
  } else {
    set head [lindex $buffers end]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $output
  }
  place_near $buffer [dict get $chain x] [dict get $chain y]
  dict lappend chain buffers $buffer
}

# Lengthens a chain until the arrival that the script measures reaches the target
proc stretch_chain {chain_name measure target} {
  upvar #0 $chain_name chain
  set arrival [uplevel #0 $measure]
  set stage_delay 20.0
  for {set round 0} {$round < 16 && $arrival < $target - $stage_delay / 2} {incr round} {
    set count [expr {max(1, int(($target - $arrival) / $stage_delay / 2))}]
    for {set index 0} {$index < $count} {incr index} { lengthen_chain $chain_name }
    legalize
    set previous $arrival
    set arrival [uplevel #0 $measure]
    set stage_delay [expr {max(5.0, ($arrival - $previous) / $count)}]
  }
  return $arrival
}

set delay_buffer BUFx4_ASAP7_75t_L
set root_chain [start_chain clock_root_delay $port_net $port_x $port_y]
lengthen_chain root_chain
set register_net [dict get $root_chain tail]

# Tiles: a binary tree under the row of tiles, from a buffer at the clock port to a buffer at the
# middle of the row, then at the middle of each half and each quarter, which drives a pair of
# tile clock pins. A tile's clock pin carries only the input of its own trunk buffer.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_offset [ord::microns_to_dbu 4.0]
proc build_trunk {pins input name} {
  global trunk_buffer trunk_offset
  if {[llength $pins] == 1} {
    [lindex $pins 0] connect $input
    return
  }
  set xs [lmap pin $pins { lindex [center $pin] 0 }]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {[lindex [center [lindex $pins 0]] 1] - $trunk_offset}]
  set buffer [clock_buffer $trunk_buffer $name $input]
  set half [expr {[llength $pins] / 2}]
  set output [[$buffer findITerm Y] getNet]
  build_trunk [lrange $pins 0 [expr {$half - 1}]] $output ${name}_0
  build_trunk [lrange $pins $half end] $output ${name}_1
  place_near $buffer $x $y
}
set trunk_root [clock_buffer $trunk_buffer clock_trunk_port $port_net]
place_near $trunk_root $port_x $port_y
build_trunk $tile_pins [[$trunk_root findITerm Y] getNet] clock_trunk
legalize

# Our registers' mean arrival must be the latest tile pin's arrival plus the tiles' insertion delay.
set insertion [view_insertion [dict get $tile_libs $corner_slow]]
set tile_latest [tcl::mathfunc::max {*}[lmap pin $tile_pins { pin_arrival $pin }]]
set needed [expr {$tile_latest + $insertion}]
set mean [stretch_chain root_chain {mean_clock_arrival clk $corner_slow} $needed]
set register_net [dict get $root_chain tail]
puts [format "Tile insertion delay %.1f ps, latest tile pin %.1f ps, our mean %.1f ps behind %d root buffers" \
  $insertion $tile_latest $mean [llength [dict get $root_chain buffers]]]

# The clock mux that makes cfg_clk moves from its leaf of our tree to a net early in the root
# chain, with a chain behind it that gives back the lost delay. With both corners loaded, the
# flow's timer gives cfg_clk one corner's latency up to the mux at both corners, which at the end
# of a long tree (about 550 ps) made repair add hold buffers that sign-off, one corner at a time,
# does not ask for. The mux's enable comes from registers at the end of the tree, so the tap
# leaves it mux_tap ps to settle against the gate's setup.
set mux_tap 130.0
set mux_gate [$block findInst u_clock_reset.u_cfg_clock_mux.u_cell]
set mux_output [[$mux_gate findITerm GCLK] getNet]
set mux_load [lindex [lmap iterm [$mux_output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
set mux_load_arrival [pin_arrival $mux_load]
set tap_net ""
set tap_error inf
foreach buffer [dict get $root_chain buffers] {
  set arrival [pin_arrival [$buffer findITerm A]]
  if {abs($arrival - $mux_tap) < $tap_error} {
    set tap_net [[$buffer findITerm A] getNet]
    set tap_error [expr {abs($arrival - $mux_tap)}]
  }
}
[$mux_gate findITerm CLK] disconnect
[$mux_gate findITerm CLK] connect $tap_net
lassign [center $mux_gate] mux_x mux_y
set mux_chain [start_chain clock_mux_delay $mux_output $mux_x $mux_y]
lengthen_chain mux_chain
legalize
set arrival [stretch_chain mux_chain {pin_arrival $mux_load} $mux_load_arrival]
puts [format "Clock mux on %s at %.1f ps, %d buffers behind it, its first load at %.1f ps against %.1f ps before" \
  [$tap_net getName] [pin_arrival [$mux_gate findITerm CLK]] [llength [dict get $mux_chain buffers]] $arrival $mux_load_arrival]
set mean [stretch_chain root_chain {mean_clock_arrival clk $corner_slow} $needed]

# Tiles that the trunk reaches early get delay buffers ahead of their pins.
set tile_target [expr {$mean - $insertion}]
set buffer_delay 25.0
foreach pin $tile_pins {
  set name [[$pin getInst] getName]
  for {set added 0} {$added < 24} {incr added} {
    if {$tile_target - [pin_arrival $pin] < $buffer_delay / 2} break
    insert_clock_delay $pin $delay_buffer clock_trunk_${name}_delay_$added
    # insert_clock_delay leaves the buffer at the tile's origin, which put tile 2's 38 um from
    # its pin once legalized beside the SRAM. It goes just under the pin instead.
    lassign [center $pin] pin_x pin_y
    place_near [$block findInst clock_trunk_${name}_delay_$added] $pin_x \
      [expr {$pin_y - [ord::microns_to_dbu 3.0]}]
    legalize
  }
}

# SRAMs: a buffer beside each clock pin, fed from the tree net behind the root chain whose arrival
# brings the pin nearest sram_lead ahead of our registers' mean. The macro's single view asks
# for its inputs to hold 50 ps past the edge at every corner, so with the pin at the mean they
# took some 900 hold buffers, whose delay at SS then ate the setup of the same paths. Its
# outputs come 218 ps after the edge, or 240 ps with sign-off's 10% on its delays, and have
# setup to spare. The buffer's delay and the wire's delay per micron are first guesses, which
# the trim after placement corrects.
set sram_lead 60.0
proc tree_nets {} {
  global register_net
  set nets [list $register_net]
  foreach inst [free_clock_buffers] { lappend nets [[$inst findITerm Y] getNet] }
  return $nets
}
set candidates {}
foreach net [tree_nets] { lappend candidates [list $net [net_arrival $net]] }
set macro_buffer BUFx8_ASAP7_75t_L
set wire_delay_per_um 0.6
set macro_drivers {}
foreach pin $sram_pins {
  set name [[$pin getInst] getName]
  set best ""
  set best_error inf
  foreach candidate $candidates {
    lassign $candidate net arrival
    set driver [$net getFirstOutput]
    set source [expr {$driver eq "NULL" ? [lindex [$net getBTerms] 0] : [$driver getInst]}]
    set estimate [expr {$arrival + $buffer_delay + $wire_delay_per_um * [distance $source $pin]}]
    set error [expr {abs($estimate - ($mean - $sram_lead))}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  set buffer [clock_buffer $macro_buffer clkbuf_macro_$name $best]
  $pin connect [[$buffer findITerm Y] getNet]
  place_near $buffer {*}[center $pin]
  dict set macro_drivers $name $buffer
}
legalize

# Registers on the sample and decision ports must lie within 50 ps of the mean arrival of all
# registers. The tree builder puts them about 40 ps late on average and spreads them over 120 ps,
# since the sample registers hang under eight clock gates and the decision registers under one
# gate's long subtree.
proc sample_register_clock_pins {} {
  set pins {}
  set paths [find_timing_paths -from [get_ports s_axis_smp_*] -path_delay max -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 1e6]
  foreach path $paths {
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
  # A path's pins run from its end back to its launch
  set paths [find_timing_paths -to [get_ports m_axis_dec_*] -path_delay max -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 1e6]
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict set pins [get_full_name $pin] $pin
        break
      }
    }
  }
  return [dict values $pins]
}

proc report_port_registers {pins} {
  set times [lmap pin $pins { clock_arrival $pin }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "Port registers: %d, mean %.1f ps, %.1f to %.1f ps" [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Moves clock pins of one net behind a new buffer at their centre
proc delay_loads {iterms master name} {
  set block [ord::get_db_block]
  set buffer [clock_buffer $master $name [[lindex $iterms 0] getNet]]
  set output [[$buffer findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  place_near $buffer [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Sign-off holds the port registers within 50 ps of the mean arrival of all registers, from
# which the port budgets count. Each register is brought within the tolerance of its lead (ps,
# in the dict leads) ahead of that mean. Gates and registers that are late move up the tree a
# level at a time, and early registers go behind delay buffers.
proc center_port_registers {pins leads buffer tolerance {rounds 12}} {
  global corner_slow port_delays
  if {![info exists port_delays]} { set port_delays 0 }
  set block [ord::get_db_block]
  set added 0
  set raised 0
  for {set round 0} {$round < $rounds} {incr round} {
    set mean [mean_clock_arrival clk $corner_slow]
    set gates {}
    set early {}
    set changed 0
    foreach pin $pins {
      set offset [expr {[clock_arrival $pin] - $mean + [dict get $leads [get_full_name $pin]]}]
      set iterm [sta::sta_to_db_pin $pin]
      set source [clock_source $iterm]
      if {$offset < -$tolerance} {
        dict lappend early [[$iterm getNet] getName] $iterm
      } elseif {$source ne "port"} {
        dict lappend gates $source $offset
      } elseif {$offset > $tolerance && [raise_clock_pin $iterm]} {
        incr raised
        incr changed
      }
    }
    dict for {name offsets} $gates {
      if {[tcl::mathop::+ {*}$offsets] / [llength $offsets] <= $tolerance} continue
      set gate [$block findInst $name]
      if {$gate eq "NULL" || [$gate findITerm CLK] eq "NULL"} {
        puts "Port registers: clock source $name is no clock gate, left as it is"
        continue
      }
      if {[raise_clock_pin [$gate findITerm CLK]]} {
        incr raised
        incr changed
      }
    }
    dict for {net iterms} $early {
      delay_loads $iterms $buffer clock_port_delay_[incr port_delays]
      incr added
      incr changed
    }
    if {!$changed} break
    legalize
    puts [format "Port registers round %d: mean of all registers %.1f ps" $round $mean]
    report_port_registers $pins
  }
  puts [format "Port register centring: %d clock pins raised, %d delay buffers" $raised $added]
}

# The sample registers sit sample_lead ahead of the mean, the decision registers on it. The
# samples may change 0 ps after the mean, and the derates on the capture tree left them some
# 1,500 hold buffers with the registers on the mean. Setup from the samples has over 40 ps to
# spare.
set sample_lead 20.0
set port_clock_pins {}
set port_leads {}
foreach pin [sample_register_clock_pins] {
  lappend port_clock_pins $pin
  dict set port_leads [get_full_name $pin] $sample_lead
}
foreach pin [decision_register_clock_pins] {
  lappend port_clock_pins $pin
  dict set port_leads [get_full_name $pin] 0.0
}
puts [format "Mean of all registers %.1f ps" [mean_clock_arrival clk $corner_slow]]
report_port_registers $port_clock_pins
center_port_registers $port_clock_pins $port_leads BUFx8_ASAP7_75t_L 15.0
puts [format "Mean of all registers %.1f ps" [mean_clock_arrival clk $corner_slow]]
report_port_registers $port_clock_pins

# Gates far from their driver
# Raised a level at a time, the sample gates in the west column came to hang on one buffer
# 110 um east of them, whose unbuffered wire gave them clock edges of 250 to 320 ps at SS and
# an ICG setup time of 125 ps. Each gate more than far_gate um from its driver now goes behind
# a buffer beside it and its neighbours, with a repeater every far_gate um back to the driver,
# and the port registers are centred again without raising any pin farther than that.
set far_gate 40.0
set gate_buffer BUFx8_ASAP7_75t_L
set far_loads {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || $inst eq $mux_gate} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [distance [$driver getInst] $iterm] <= $far_gate} continue
  dict lappend far_loads $net $iterm
}
set far_groups {}
dict for {net far} $far_loads {
  while {[llength $far]} {
    set seed [lindex $far 0]
    set group {}
    set rest {}
    foreach iterm $far {
      if {[distance $seed $iterm] <= $far_gate} { lappend group $iterm } else { lappend rest $iterm }
    }
    lappend far_groups [list $net $group]
    set far $rest
  }
}
set repeaters 0
foreach entry $far_groups {
  lassign $entry net group
  set name clock_gate_group_[incr repeaters]
  set buffer [clock_buffer $gate_buffer $name $net]
  set xs [lmap iterm $group { lindex [center $iterm] 0 }]
  set ys [lmap iterm $group { lindex [center $iterm] 1 }]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  place_near $buffer $x $y
  foreach iterm $group {
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  lassign [center [$net getFirstOutput]] source_x source_y
  set steps [expr {int(ceil([distance [$net getFirstOutput] $buffer] / $far_gate))}]
  set input [$buffer findITerm A]
  for {set step 1} {$step < $steps} {incr step} {
    set repeater [clock_buffer $gate_buffer ${name}_repeater_$step $net]
    set fraction [expr {double($step) / $steps}]
    place_near $repeater [expr {round($x + ($source_x - $x) * $fraction)}] [expr {round($y + ($source_y - $y) * $fraction)}]
    $input disconnect
    $input connect [[$repeater findITerm Y] getNet]
    set input [$repeater findITerm A]
  }
  puts [format "Clock gates %s behind %s, %d repeaters back to %s" \
    [join [lmap iterm $group { [$iterm getInst] getName }] ", "] $name [expr {$steps - 1}] \
    [[[$net getFirstOutput] getInst] getName]]
}
legalize
set raise_limit $far_gate
center_port_registers $port_clock_pins $port_leads BUFx8_ASAP7_75t_L 15.0
puts [format "Mean of all registers %.1f ps" [mean_clock_arrival clk $corner_slow]]
report_port_registers $port_clock_pins


# The first guess put an SRAM's pin up to 109 ps late once the port registers were centred. A
# late pin's buffer moves to the tree net whose arrival, plus the delay from the buffer's input
# to the pin just measured, comes nearest the target, and the same again after legalizing.
set sram_target [expr {[mean_clock_arrival clk $corner_slow] - $sram_lead}]
foreach pin $sram_pins {
  set buffer [dict get $macro_drivers [[$pin getInst] getName]]
  for {set round 0} {$round < 4} {incr round} {
    set target $sram_target
    set arrival [pin_arrival $pin]
    puts [format "%s: clock pin at %.1f ps against %.1f ps" [[$pin getInst] getName] $arrival $target]
    if {$arrival - $target < $buffer_delay / 2} break
    set stage [expr {$arrival - [pin_arrival [$buffer findITerm A]]}]
    set best ""
    set best_error inf
    foreach net [tree_nets] {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match clkbuf_macro_* [[$driver getInst] getName]]} continue
      if {[catch {net_arrival $net} net_time]} continue
      set error [expr {abs($net_time + $stage - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    legalize
    puts [format "%s: clock pin %.1f ps late, buffer moved to %s" [[$pin getInst] getName] \
      [expr {$arrival - $target}] [$best getName]]
  }
}
foreach pin $sram_pins {
  set name [[$pin getInst] getName]
  for {set added 0} {$added < 24} {incr added} {
    if {$sram_target - [pin_arrival $pin] < $buffer_delay / 2} break
    insert_clock_delay $pin $delay_buffer clkbuf_macro_${name}_delay_$added
    legalize
  }
}

# The port budgets count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# cfg_clk_out leaves from a net of the cfg_clk tree whose arrival lies within 10 ps of the mean
# of the cfg_clk registers, from which the AXI4-Lite budgets count, the one nearest the port, so
# that the master sees the budgets against the clock it is given. Fed from the tree's root it
# left 130 ps ahead of that mean at SS. cfg_clk is defined again only with the constraints.
proc cfg_arrival {net} {
  global corner_slow
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times cfg_clk $corner_slow]]
  }
  error "[$net getName] has no load"
}
set forward_port [$block findBTerm cfg_clk_out]
set cfg_mean [mean_clock_arrival cfg_clk $corner_slow]
set forward_source [$forward_port getNet]
set candidates {}
set pending [list [[$mux_gate findITerm GCLK] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm Y] eq "NULL" || [[$iterm getMTerm] getName] ne "A"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] < 2} continue
    lappend pending $output
    lappend candidates [list $output [expr {abs([cfg_arrival $output] - $cfg_mean)}] [distance $inst $forward_port]]
  }
}
set within [lmap candidate $candidates { expr {[lindex $candidate 1] <= 10.0 ? $candidate : [continue]} }]
set forward [lindex [expr {[llength $within] ? [lsort -real -index 2 $within] : [lsort -real -index 1 $candidates]}] 0]
if {[llength $forward]} {
  lassign $forward forward_net forward_error forward_distance
  $forward_port disconnect
  $forward_port connect $forward_net
  # The port's own output buffer is left without a load and goes.
  set driver [$forward_source getFirstOutput]
  if {[llength [$forward_source getITerms]] == 1 && $driver ne "NULL"} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $forward_source
  }
  estimate_parasitics -placement
  puts [format "cfg_clk_out from %s, %.1f ps from the cfg_clk registers' mean of %.1f ps, %.0f um from the port" \
    [$forward_net getName] $forward_error $cfg_mean $forward_distance]
}
foreach pin $macro_clocks {
  set macro [$pin getInst]
  set arrival [clock_arrival [get_pins [$macro getName]/clk]]
  set wanted [expr {[[$macro getMaster] getName] eq "nne_tile" ? $tile_target : $sram_target}]
  puts [format "%s: clock pin at %.1f ps, %+.1f ps from where it is wanted" [$macro getName] $arrival \
    [expr {$arrival - $wanted}]]
}

source flow/lualaba_nne/margins.tcl
repair_timing -setup -repair_tns 100 -setup_margin 10
# About 4,000 hold buffers go in here. The repair's own count, which -max_buffer_percent
# reads, restarts from zero at every rolled-back buffer, so its log reports fewer.
# The kit's HB delay cells, which the platform bars with the other fractional drives, are freed
# for hold repair alone. Each HB4xp67 does the work of about three BUFx2 here.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -digits 1 >> $build_dir/reports/4_cts.rpt
report_cell_mix
save_stage 4_cts.odb
