# Targets that sign-off does not measure, on each level's final database, one openroad session a level
# Seen to fail: -self_test plants faults in each session's copy, a cell and a signal wire in the top's
# keep-out, a third of the tile's cells swapped to SLVT, a fifth of its gated flops moved onto the
# ungated clock, and the tile's core set for 56.5% and for 58.5% utilization. The keep-out, SLVT,
# clock gating and both utilization items must then fail, and a core set for 57.5% must pass.

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set designs {tile nne_tile top lualaba_nne}
set tile_count 8
set utilization_band {57.0 58.0}
set slvt_limit 28.0
set gated_minimum 90.0

if {[info commands read_db] eq ""} {
  # Driver, under tclsh. A SPEF of "estimate" takes placement estimates, for databases without one.
  array set option [list \
    -tile_db build/nne_tile/6_final.odb \
    -top_db build/lualaba_nne/6_final.odb \
    -tile_spef build/nne_tile/signoff_full/parasitics/SS.spef \
    -top_spef build/lualaba_nne/signoff_full/parasitics/SS.spef \
    -tile_views build/nne_tile/views \
    -levels {tile top} \
    -work build/scripts/targets \
    -self_test 0]
  for {set index 0} {$index < [llength $argv]} {incr index} {
    set name [lindex $argv $index]
    if {$name eq "-self_test"} {
      set option($name) 1
    } elseif {[info exists option($name)] && $index + 1 < [llength $argv]} {
      set option($name) [lindex $argv [incr index]]
    } else {
      puts "FAIL targets could not run: unknown or incomplete option $name"
      exit 1
    }
  }
  cd $root
  file mkdir $option(-work)
  set failed 0
  set counts {}
  set self_test_results {}
  foreach level $option(-levels) {
    if {![dict exists $designs $level]} {
      puts "FAIL targets could not run: unknown level $level"
      exit 1
    }
    set database $option(-${level}_db)
    if {![file exists $database]} {
      puts "FAIL $level: $database does not exist"
      incr failed
      continue
    }
    set env(TARGETS_LEVEL) $level
    set env(TARGETS_DB) $database
    set env(TARGETS_SPEF) $option(-${level}_spef)
    set env(TARGETS_TILE_VIEWS) $option(-tile_views)
    set env(TARGETS_WORK) $option(-work)
    set env(TARGETS_SELF_TEST) $option(-self_test)
    set log [file join $option(-work) $level.log]
    set pipe [open "|openroad -no_init -no_splash -exit -threads 1 $script 2>@1" r]
    set text [read $pipe]
    catch {close $pipe}
    set channel [open $log w]
    puts -nonewline $channel $text
    close $channel
    set items 0
    foreach line [split $text \n] {
      if {[regexp {^(PASS|FAIL|NOTE|SELF-TEST) } $line]} { puts $line }
      if {[regexp {^FAIL } $line]} { incr failed }
      if {[regexp {^SELF-TEST (passed|FAILED):} $line -> outcome]} { lappend self_test_results $outcome }
      if {[regexp {^(PASS|FAIL) } $line]} { incr items }
      if {[regexp {^COUNT (\S+) (\S+) (\d+) (\d+)} $line -> counted name part whole]} {
        dict set counts $counted $name [list $part $whole]
      }
    }
    if {!$items} {
      incr failed
      puts "FAIL $level: the session gave no result (log $log)"
      foreach line [lrange [split [string trim $text] \n] end-5 end] { puts "    $line" }
    }
  }

  # The whole block, eight tiles and the top
  if {[dict exists $counts tile] && [dict exists $counts top] && !$option(-self_test)} {
    foreach {name limit sense} [list slvt $slvt_limit max gated $gated_minimum min] {
      lassign [dict get $counts tile $name] tile_part tile_whole
      lassign [dict get $counts top $name] top_part top_whole
      set part [expr {$tile_count * $tile_part + $top_part}]
      set whole [expr {$tile_count * $tile_whole + $top_whole}]
      set share [expr {$whole ? 100.0 * $part / $whole : 0.0}]
      set met [expr {$whole && ($sense eq "max" ? $share <= $limit : $share >= $limit)}]
      if {!$met} { incr failed }
      set label [dict get {slvt "SLVT share of cells" gated "flops behind clock gates"} $name]
      puts [format "%s block: %s %.1f%% (%d of %d, eight tiles and the top), %s %.0f%%" \
        [expr {$met ? "PASS" : "FAIL"}] $label $share $part $whole [expr {$sense eq "max" ? "at most" : "at least"}] $limit]
    }
  }
  if {$option(-self_test)} {
    set caught [expr {[llength $self_test_results] && "FAILED" ni $self_test_results}]
    puts "SELF-TEST [expr {$caught ? "passed: every planted fault was caught" : "FAILED: a planted fault was missed"}]"
    exit [expr {$caught ? 0 : 1}]
  }
  puts "CHECK targets: [expr {$failed ? "$failed failed" : "all pass"}]"
  exit [expr {$failed ? 1 : 0}]
}

# Session, under openroad
cd $root
set level $env(TARGETS_LEVEL)
set env(BLOCK) [dict get $designs $level]
set env(BUILD_DIR) [file join $env(TARGETS_WORK) $level]
set env(THREADS) 1
set env(TILE_VIEWS) $env(TARGETS_TILE_VIEWS)
source flow/common/session.tcl
read_timing_views SS
read_db $env(TARGETS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set self_test $env(TARGETS_SELF_TEST)

proc result {verdict text} {
  global level
  puts "$verdict $level: $text"
}

proc um2 {dx dy} {
  global dbu
  return [expr {double($dx) * $dy / $dbu / $dbu}]
}

proc is_fill {master} {
  set name [$master getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}

proc is_buffer {master} {
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc signal_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} { lappend shapes [$shape cget -shape] }
  }
  return $shapes
}

# Planted faults, in this session's copy only
if {$self_test} {
  if {$level eq "top"} {
    set die [$block getDieArea]
    set size [expr {round($keepout_size * $dbu)}]
    set x [expr {[$die xMax] - $size / 2}]
    set y [expr {[$die yMax] - $size / 2}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && ![is_fill [$inst getMaster]]} break
    }
    $inst setLocation $x $y
    foreach net [lrange [$block getNets] [expr {[llength [$block getNets]] / 2}] end] {
      if {![$net isSpecial]} break
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath [$tech findLayer M3] ROUTED
    $encoder addPoint $x [expr {$y - 2000}]
    $encoder addPoint $x [expr {$y + 2000}]
    $encoder end
    puts "SELF-TEST moved [$inst getName] into the keep-out and gave [$net getName] a wire across it"
  } else {
    set swapped 0
    set index 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[incr index] % 3 || ![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
      set master [[ord::get_db] findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
    }
    set root_net [[$block findBTerm clk] getNet]
    set moved 0
    set index 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} continue
      if {[incr index] % 5} continue
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL"} continue
      $clock disconnect
      $clock connect $root_net
      incr moved
    }
    puts "SELF-TEST swapped $swapped cells to SLVT and moved $moved flops onto the ungated clock"
  }
}

proc expect_failure {caught item} {
  puts "SELF-TEST [expr {$caught ? "passed: the $item item caught its planted fault" : "FAILED: the $item item missed its planted fault"}]"
}

# Routed utilization of the tile, judged against the band of the tile's outline
proc judge_utilization {} {
  global block utilization_band
  set core [$block getCoreArea]
  set core_area [um2 [$core dx] [$core dy]]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master]} continue
    set cell_area [expr {$cell_area + [um2 [$master getWidth] [$master getHeight]]}]
  }
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
  }
  lassign $utilization_band low high
  set share [expr {100.0 * $cell_area / $core_area}]
  set figure [format "%.1f%% (cells and taps %.0f um2 of %.0f um2 core)" $share $cell_area $core_area]
  set band [format "the band of %.0f%% to %.0f%%" $low $high]
  if {!$routed} {
    result FAIL "routed utilization: no signal net is routed, placed utilization $figure"
    return 0
  }
  set place [expr {$share < $low ? "below" : $share > $high ? "above" : "within"}]
  result [expr {$place eq "within" ? "PASS" : "FAIL"}] "routed utilization $figure, $place $band"
  return [expr {$place eq "within"}]
}
if {$level eq "tile"} {
  judge_utilization
  if {$self_test} {
    set core [$block getCoreArea]
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [is_fill $master]} continue
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    foreach {share side} {56.5 below 58.5 above 57.5 within} {
      set top_edge [expr {[$core yMin] + round($cell_area / ($share / 100.0) / [$core dx])}]
      $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top_edge]
      puts [format "SELF-TEST set the tile's core %.2f um high for %.1f%% utilization" \
        [expr {double($top_edge - [$core yMin]) / $dbu}] $share]
      set met [judge_utilization]
      if {$side eq "within"} {
        puts "SELF-TEST [expr {$met ? "passed: the utilization item passed the core within the band" : "FAILED: the utilization item failed the core within the band"}]"
      } else {
        expect_failure [expr {!$met}] "utilization ($side the band)"
      }
    }
    $block setCoreArea $core
  }
}

# Keep-out at the top's northeast corner
if {$level eq "top"} {
  set die [$block getDieArea]
  set size [expr {round($keepout_size * $dbu)}]
  lassign [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]] x0 y0 x1 y1
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} { lappend cells [$inst getName] }
  }
  set wired {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set shapes [signal_wire_shapes $net]
    if {[llength $shapes]} { incr routed }
    foreach shape $shapes {
      if {[overlaps $shape $x0 $y0 $x1 $y1]} {
        lappend wired [$net getName]
        break
      }
    }
  }
  set figure "[llength $cells] cells and [llength $wired] signal nets in the $keepout_size um square, $routed nets routed"
  if {[llength $cells] || [llength $wired]} {
    result FAIL "keep-out: $figure, such as [lrange [concat $cells $wired] 0 4]"
  } elseif {!$routed} {
    result FAIL "keep-out: no signal net is routed yet, $figure"
  } else {
    result PASS "keep-out: $figure"
  }
}

# Threshold flavours of the logic cells
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [string match TAPCELL* $name] || [is_fill $master]} continue
  incr total
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set slvt_share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
puts "COUNT $level slvt $slvt $total"
result [expr {$total && $slvt_share <= $slvt_limit ? "PASS" : "FAIL"}] \
  [format "SLVT share of cells %.1f%% (%d of %d), at most %.0f%%" $slvt_share $slvt $total $slvt_limit]

# Flops behind clock gates, traced back from each clock pin through buffers and inverters
array set gate_of {}
proc gate_behind {net} {
  global gate_of
  set key [$net getName]
  if {[info exists gate_of($key)]} { return $gate_of($key) }
  set found ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set found [$inst getName]
      break
    }
    if {![is_buffer $master]} break
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  set gate_of($key) $found
  return $found
}
set flops 0
set gated 0
set mux_only 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} { set clock $iterm }
  }
  if {$clock eq ""} continue
  incr flops
  set net [$clock getNet]
  set gate [expr {$net eq "NULL" ? "" : [gate_behind $net]}]
  if {$gate ne ""} {
    incr gated
    if {[string match *clock_mux* $gate]} { incr mux_only }
  }
}
set gated_share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
puts "COUNT $level gated $gated $flops"
result [expr {$flops && $gated_share >= $gated_minimum ? "PASS" : "FAIL"}] \
  [format "flops behind clock gates %.1f%% (%d of %d), at least %.0f%%" $gated_share $gated $flops $gated_minimum]
if {$mux_only} { puts "NOTE $level: $mux_only of them sit behind the clock mux's gate alone, on cfg_clk" }
if {$self_test} {
  if {$level eq "top"} {
    expect_failure [expr {[llength $cells] && [llength $wired]}] keep-out
  } else {
    expect_failure [expr {$slvt_share > $slvt_limit}] SLVT
    expect_failure [expr {$gated_share < $gated_minimum}] "clock gating"
  }
  exit
}

# Clock arrival at the registers of each interface, at SS with the tree propagated
set spef $env(TARGETS_SPEF)
set_parasitic_models
if {$spef eq "estimate"} {
  estimate_parasitics -placement
  puts "NOTE $level: parasitics estimated from placement"
} elseif {![file exists $spef]} {
  result FAIL "port registers: $spef does not exist"
  exit
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

if {$level eq "tile"} {
  set interfaces {
    window in {win_data* win_valid}
    configuration in {cfg_data* cfg_addr* cfg_write cfg_commit}
    reset in rst_n
    candidates out {cand_data* cand_valid}
  }
} else {
  set interfaces {
    samples in {s_axis_smp_*}
    decisions out {m_axis_dec_*}
    AXI4-Lite in {s_axil_*}
    AXI4-Lite out {s_axil_*}
    tile_windows tile_in {u_tile_*/win_*}
    tile_configuration tile_in {u_tile_*/cfg_* u_tile_*/rst_n}
    tile_candidates tile_out {u_tile_*/cand_*}
  }
}
# Registers of this level, without the SRAMs and tiles, whose views also count as registers
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} { lappend macros [$master getName] }
  }
}
set registers {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ni $macros} { dict set registers [get_full_name $cell] 1 }
}
set all_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
    lappend all_arrivals [get_property $pin arrival_max_rise]
  }
}
set level_mean [expr {[tcl::mathop::+ {*}$all_arrivals] / max(1, [llength $all_arrivals])}]
puts [format "NOTE %s: mean clock arrival at all %d registers %.1f ps" $level [llength $all_arrivals] $level_mean]
# The tree builder marks the nets that it builds as clock nets.
set tree_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { incr tree_nets }
}
if {!$tree_nets} {
  result FAIL "port registers: the database has no clock tree to measure yet"
  exit
}
foreach {name direction patterns} $interfaces {
  switch $direction {
    in { set found [get_fanout -from [get_ports -filter "direction == input" $patterns] -endpoints_only -flat] }
    out { set found [get_fanin -to [get_ports -filter "direction == output" $patterns] -startpoints_only -flat] }
    tile_in { set found [get_fanin -to [get_pins $patterns] -startpoints_only -flat] }
    tile_out { set found [get_fanout -from [get_pins $patterns] -endpoints_only -flat] }
  }
  set arrivals {}
  set seen {}
  foreach pin $found {
    set instance [get_cells -of_objects $pin]
    if {$instance eq ""} continue
    set instance_name [get_full_name $instance]
    if {![dict exists $registers $instance_name] || [dict exists $seen $instance_name]} continue
    dict set seen $instance_name 1
    foreach clock_pin [get_pins -of_objects $instance -filter "is_register_clock == 1"] {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  regsub -all _ $name { } label
  set label "$label [dict get {in inputs out outputs tile_in {} tile_out {}} $direction]"
  if {![llength $arrivals]} {
    result FAIL "port registers, [string trim $label]: no registers found"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set count [expr {[llength $arrivals] == 1 ? "1 register" : "[llength $arrivals] registers"}]
  result PASS [format "port registers, %s: %s, mean clock arrival %.1f ps (%+.1f ps from all registers), spread %.1f ps (%.1f to %.1f)" \
    [string trim $label] $count $mean [expr {$mean - $level_mean}] [expr {$high - $low}] $low $high]
}
