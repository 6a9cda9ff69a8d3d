# Flat timing of the top with each tile's netlist and parasitics, one sta session for each corner and mode
# Seen to fail: -self_test runs func at SS twice, once with every capacitance of a scratch copy of the
# tile's SPEF times 20, where setup between registers must fail, and once with the sample inputs' nets
# in a scratch copy of the top's SPEF times 400, where port setup must fail.

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set tile_count 8

if {[info commands read_liberty] eq ""} {
  # Driver, under tclsh. CORNER in a SPEF's path stands for the corner's name.
  array set option [list \
    -top_netlist build/lualaba_nne/signoff_full/layout/final.v \
    -tile_netlist build/nne_tile/signoff_full/layout/final.v \
    -top_spef build/lualaba_nne/signoff_full/parasitics/CORNER.spef \
    -tile_spef build/nne_tile/signoff_full/parasitics/CORNER.spef \
    -corners {SS FF} \
    -modes {func shift} \
    -work build/scripts/flat_timing \
    -ideal 0 \
    -self_test 0]
  for {set index 0} {$index < [llength $argv]} {incr index} {
    set name [lindex $argv $index]
    if {$name in {-ideal -self_test}} {
      set option($name) 1
    } elseif {[info exists option($name)] && $index + 1 < [llength $argv]} {
      set option($name) [lindex $argv [incr index]]
    } else {
      puts "FAIL flat timing could not run: unknown or incomplete option $name"
      exit 1
    }
  }
  cd $root
  file mkdir $option(-work)
  set env(FLOW_HOME) [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]

  proc session_failed {message} {
    puts "FAIL flat timing could not run: $message"
    exit 1
  }

  # Scaled capacitances in a scratch copy of a SPEF, on every net or on the nets that a pattern names
  proc spoil_spef {source target factor {pattern *}} {
    set in [open $source]
    set out [open $target w]
    set section ""
    set names {}
    set scaled 0
    set count 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*(NAME_MAP|PORTS|D_NET|CAP|RES|CONN|END)} $line -> section]} {
        if {$section eq "D_NET"} {
          regexp {^(\*D_NET\s+(\S+)\s+)(\S+)} $line -> head net total
          if {[dict exists $names $net]} { set net [dict get $names $net] }
          set scaled [string match $pattern [string map {\\ {}} $net]]
          if {$scaled} {
            incr count
            set line "$head[expr {$total * $factor}]"
          }
        }
      } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
        dict set names $index $name
      } elseif {$scaled && $section eq "CAP" && [regexp {^(\d+\s+.*\s)(\S+)$} $line -> head value]} {
        set line "$head[expr {$value * $factor}]"
      }
      puts $out $line
    }
    close $in
    close $out
    return $count
  }

  foreach name {-top_netlist -tile_netlist} {
    if {![file exists $option($name)]} { session_failed "$option($name) does not exist" }
  }

  # One session a mode, both modes of a corner at once. Returns each session's missed items.
  proc run_sessions {corners modes top_spef tile_spef {tag ""}} {
    global option script env failed
    set missed {}
    foreach corner $corners {
      set pipes {}
      foreach mode $modes {
        foreach name {TOP_SPEF TILE_SPEF} path [list $top_spef $tile_spef] {
          set path [string map [list CORNER $corner] $path]
          if {![file exists $path]} { session_failed "$path does not exist" }
          set env(FLAT_$name) $path
        }
        set env(FLAT_TOP_NETLIST) $option(-top_netlist)
        set env(FLAT_TILE_NETLIST) $option(-tile_netlist)
        set env(FLAT_CORNER) $corner
        set env(FLAT_MODE) $mode
        set env(FLAT_IDEAL) $option(-ideal)
        set env(FLAT_WORK) $option(-work)
        set log [file join $option(-work) ${mode}_$corner$tag.log]
        lappend pipes $mode $log [open "|sta -no_init -no_splash -exit $script 2>@1" r]
      }
      foreach {mode log pipe} $pipes {
        set text [read $pipe]
        catch {close $pipe}
        set channel [open $log w]
        puts -nonewline $channel $text
        close $channel
        set found 0
        foreach line [split $text \n] {
          if {[regexp {^NOTE (.*)} $line -> note]} { puts "NOTE $note" }
          if {[regexp {^ERROR (.*)} $line -> message]} { puts "FAIL $mode $corner: $message" }
          if {![regexp {^RESULT \S+ \S+ setup (\S+) ps, hold (\S+) ps, port setup (\S+) ps, port hold (\S+) ps, (\d+) unannotated} \
              $line -> setup hold port_setup port_hold unannotated]} continue
          set found 1
          set misses {}
          foreach slack [list $setup $hold $port_setup $port_hold] \
              item {"setup between registers" "hold between registers" "port setup" "port hold"} {
            if {$slack eq "none" && [string match port* $item]} continue
            if {![string is double -strict $slack] || $slack < 0} { lappend misses $item }
          }
          if {$unannotated} { lappend misses parasitics }
          set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
          if {[llength $misses]} { incr failed }
          dict set missed "$mode $corner" $misses
          puts "$verdict $mode $corner: between registers worst setup slack $setup ps, worst hold slack $hold ps,\
            on port paths setup $port_setup ps and hold $port_hold ps, $unannotated nets without parasitics\
            [expr {[llength $misses] ? "(missed: [join $misses {, }])" : ""}]"
        }
        if {!$found} {
          incr failed
          dict set missed "$mode $corner" {no result}
          puts "FAIL $mode $corner: the session gave no result (log $log)"
          foreach line [lrange [split [string trim $text] \n] end-5 end] { puts "    $line" }
        }
      }
    }
    return $missed
  }

  set failed 0
  if {$option(-self_test)} {
    # Two spoiled copies at SS in func, one for the paths between registers and one for the port paths
    set tile_spef [string map {CORNER SS} $option(-tile_spef)]
    set top_spef [string map {CORNER SS} $option(-top_spef)]
    foreach path [list $tile_spef $top_spef] {
      if {![file exists $path]} { session_failed "$path does not exist" }
    }
    set scratch [file join $option(-work) self_test_tile_SS.spef]
    spoil_spef $tile_spef $scratch 20
    puts "SELF-TEST every capacitance of $tile_spef times 20 in $scratch"
    set missed [run_sessions SS func $option(-top_spef) [file join $option(-work) self_test_tile_CORNER.spef] _tile]
    set tile_caught [expr {"setup between registers" in [dict get $missed "func SS"]}]
    puts "SELF-TEST [expr {$tile_caught ? "passed: setup between registers failed with the spoiled tile parasitics" : "FAILED: the spoiled tile parasitics were missed"}]"
    set scratch [file join $option(-work) self_test_top_SS.spef]
    set count [spoil_spef $top_spef $scratch 400 s_axis_smp_*]
    puts "SELF-TEST the capacitances of the $count nets named s_axis_smp_* times 400 in $scratch"
    set missed [run_sessions SS func [file join $option(-work) self_test_top_CORNER.spef] $option(-tile_spef) _ports]
    set ports_caught [expr {$count && "port setup" in [dict get $missed "func SS"]}]
    puts "SELF-TEST [expr {$ports_caught ? "passed: port setup failed with the spoiled sample inputs" : "FAILED: the spoiled sample inputs were missed"}]"
    exit [expr {$tile_caught && $ports_caught ? 0 : 1}]
  }
  set corners $option(-corners)
  set modes $option(-modes)
  run_sessions $corners $modes $option(-top_spef) $option(-tile_spef)
  puts "CHECK flat timing: [expr {$failed ? "$failed of [expr {[llength $corners] * [llength $modes]}] sessions failed" : "all sessions pass"}]"
  exit [expr {$failed ? 1 : 0}]
}

# Session, under sta
cd $root
set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
source flow/common/platform.tcl
suppress_msg 1212

# The kit gives the clock gate's CLK to GCLK arc a condition on ENA and SE, and OpenSTA then drops the
# arc wherever either is held at 1 (test_mode on the clock mux in shift), which leaves the gated
# registers untimed.
# A run-time copy of each sequential library goes without it.
set liberty_dir [file join $env(FLAT_WORK) liberty]
file mkdir $liberty_dir
foreach library [liberty_files $corner] {
  if {[string match *SEQ* $library]} {
    set copy [file join $liberty_dir [file tail $library]]
    set channel [open $library]
    set text [read $channel]
    close $channel
    regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text
    set channel [open $copy.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.[pid] $copy
    set library $copy
  }
  read_liberty $library
}
read_liberty [dict get $sram_libs $corner]

read_verilog $env(FLAT_TILE_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design lualaba_nne

proc read_parasitics {path args} {
  set divider /
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}
read_parasitics $env(FLAT_TOP_SPEF)
for {set tile 0} {$tile < $tile_count} {incr tile} {
  read_parasitics $env(FLAT_TILE_SPEF) -path u_tile_$tile
}

# The top's port budgets count from the mean clock arrival at the top's own registers, since with
# the tile views those are all the registers there are. Here the tiles' registers would move the
# mean, so a run-time copy of the constraints asks this proc instead of sign-off's at_mean_arrival.
# It keeps the helper's latencies, which leave out clock gates, and drops the SRAMs and the tiles.
proc top_mean_arrival {clock} {
  set clock [sta::get_clock_error clock $clock]
  set name [sta::get_name $clock]
  if {!$::clock_tree_built} { return [list -clock $name] }
  foreach other [sta::all_clocks] {
    if {![$other is_virtual] && ![$other is_propagated]} { sta::set_propagated_clock $other }
  }
  set latencies [::clock_arrival::latencies [list $::sram_master]]
  set pins {}
  if {[dict exists $latencies $name]} {
    dict for {pin corners} [dict get $latencies $name] {
      if {![string match u_tile_* [sta::get_full_name $pin]]} { dict set pins $pin [lindex $corners 1] }
    }
  }
  if {![dict size $pins]} { error "top_mean_arrival: $name reaches none of the top's registers" }
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set ranked {}
  dict for {pin time} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off [expr {abs([lindex [dict get $rising $name] 1] - $mean)}]
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} { error "top_mean_arrival: $name reaches the top's registers inverted" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts [format "NOTE %s %s: %s counts from %s, %.1f ps from the mean of the top's %d registers, %.1f ps" \
    $::mode $::corner $name $label [sta::time_sta_ui $off] [dict size $pins] [sta::time_sta_ui $mean]]
  return [list -clock $name -reference_pin $pin]
}
set channel [open constraints/lualaba_nne.$mode.sdc]
set constraints [read $channel]
close $channel
set references [regsub -all {\[at_mean_arrival } $constraints {[top_mean_arrival } constraints]
if {!$references} {
  puts "ERROR constraints/lualaba_nne.$mode.sdc no longer calls at_mean_arrival"
  exit 1
}
set constraints_copy [file join $env(FLAT_WORK) lualaba_nne.$mode.$corner.sdc]
set channel [open $constraints_copy w]
puts -nonewline $channel $constraints
close $channel

set ::clock_tree_built [expr {!$env(FLAT_IDEAL)}]
read_sdc $constraints_copy
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
# A driver without parasitics counts unless it drives no load, as an ignored input or a tree's dummy load.
set unannotated 0
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found} $line]} {
    set listing [regexp {Found \d+ (partially )?unannotated drivers} $line]
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} continue
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set own 0
  } else {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set own 1
  }
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] <= $own} continue
  incr unannotated
}
puts [join [lrange [split $annotation \n] 0 40] \n]

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# Slacks through the tile pins alone, for scripts/view_gap.tcl
if {[info exists env(FLAT_BOUNDARY)]} {
  source [file join $root scripts view_gap_pins.tcl]
  exit
}

# Port paths
proc worst_slack {side args} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
report_checks -path_delay max -from $inputs -digits 1
report_checks -path_delay min -from $inputs -digits 1
report_checks -path_delay max -to $outputs -digits 1
report_checks -path_delay min -to $outputs -digits 1
set port_setup [worst_slack max -from $inputs]
set port_hold [worst_slack min -from $inputs]
foreach side {max min} name {port_setup port_hold} {
  set other [worst_slack $side -to $outputs]
  if {$other ne "none" && ([set $name] eq "none" || $other < [set $name])} { set $name $other }
}

# The samples' valid into the gate of g_current[5], for the record
set gate_enable [get_pins -quiet {u_ingress.g_current[5].u_current_gate.u_cell/ENA}]
if {$gate_enable eq ""} {
  puts "NOTE $mode $corner: the netlist has no clock gate u_ingress.g_current\[5\].u_current_gate.u_cell"
} else {
  set gate_setup [worst_slack max -from [get_ports s_axis_smp_tvalid] -to $gate_enable]
  set gate_hold [worst_slack min -from [get_ports s_axis_smp_tvalid] -to $gate_enable]
  puts "NOTE $mode $corner: s_axis_smp_tvalid to the enable of g_current\[5\]'s clock gate, setup $gate_setup ps, hold $gate_hold ps"
}

# Paths between registers, the top's and the tiles'
set_false_path -from $inputs
set_false_path -to $outputs
report_checks -path_delay max -fields {slew capacitance} -digits 1
report_checks -path_delay min -digits 1
set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

if {$env(FLAT_IDEAL)} { puts "NOTE $mode $corner: clocks taken as ideal" }
puts "RESULT $mode $corner setup $setup ps, hold $hold ps, port setup $port_setup ps, port hold $port_hold ps, $unannotated unannotated"
