# Hold buffers of the top's final database, counted by the units that launch and capture their paths

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

if {[info commands read_db] eq ""} {
  # Driver, under tclsh
  array set option [list \
    -db build/lualaba_nne/6_final.odb \
    -pattern {hold[0-9]*} \
    -work build/scripts/hold_buffers]
  for {set index 0} {$index < [llength $argv]} {incr index} {
    set name [lindex $argv $index]
    if {[info exists option($name)] && $index + 1 < [llength $argv]} {
      set option($name) [lindex $argv [incr index]]
    } else {
      puts "FAIL hold buffers could not run: unknown or incomplete option $name"
      exit 1
    }
  }
  cd $root
  if {![file exists $option(-db)]} {
    puts "FAIL hold buffers could not run: $option(-db) does not exist"
    exit 1
  }
  file mkdir $option(-work)
  set env(HOLD_BUFFERS_DB) $option(-db)
  set env(HOLD_BUFFERS_PATTERN) $option(-pattern)
  set log [file join $option(-work) hold_buffers.log]
  set pipe [open "|openroad -no_init -no_splash -exit -threads 1 $script 2>@1" r]
  set text [read $pipe]
  set status [catch {close $pipe}]
  set channel [open $log w]
  puts -nonewline $channel $text
  close $channel
  set done 0
  set failed 0
  foreach line [split $text \n] {
    if {[regexp {^(TABLE|NOTE|FAIL) ?(.*)} $line -> kind rest]} {
      puts [expr {$kind eq "TABLE" ? $rest : $line}]
      if {$kind eq "FAIL"} { set failed 1 }
    }
    if {[regexp {^DONE} $line]} { set done 1 }
  }
  if {$failed} { exit 1 }
  if {$status || !$done} {
    puts "FAIL hold buffers: the session gave no table (log $log)"
    foreach line [lrange [split [string trim $text] \n] end-5 end] { puts "    $line" }
    exit 1
  }
  exit 0
}

# Session, under openroad
cd $root
if {[catch {read_db $env(HOLD_BUFFERS_DB)} message]} {
  puts "FAIL hold buffers: cannot read $env(HOLD_BUFFERS_DB): $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL hold buffers: $env(HOLD_BUFFERS_DB) holds no design"
  exit 1
}
set pattern $env(HOLD_BUFFERS_PATTERN)

proc is_buffer {master} {
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match HB* $name] || [string match INV* $name]}]
}

proc is_register {master} {
  if {[$master isBlock]} { return 1 }
  foreach kind {DFF* SDF* DHL* DLL* ICG* ASYNC*} {
    if {[string match $kind [$master getName]]} { return 1 }
  }
  return 0
}

proc unit_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq "nne_tile" ? "tile" : "SRAM"}]
  }
  if {[regexp {^([^.]+)\.} [$inst getName] -> unit]} { return $unit }
  return top
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return port }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# The units nearest a net upstream, with buffers and inverters taken as wire, at the first level of
# logic where any launching register, macro or port appears. Hold paths are the short ones.
array set launch_memo {}
proc launching_units {start} {
  global launch_memo
  set key [$start getId]
  if {[info exists launch_memo($key)]} { return $launch_memo($key) }
  set seen [dict create $key 1]
  set level [list $start]
  set found {}
  while {[llength $level] && ![llength $found]} {
    set next {}
    while {[llength $level]} {
      set net [lindex $level end]
      set level [lrange $level 0 end-1]
      set driver [driver_of $net]
      if {$driver eq ""} continue
      if {$driver eq "port"} {
        dict set found port 1
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[is_register $master]} {
        dict set found [unit_of $inst] 1
        continue
      }
      foreach input [input_nets $inst] {
        set id [$input getId]
        if {[dict exists $seen $id]} continue
        dict set seen $id 1
        if {[is_buffer $master]} { lappend level $input } else { lappend next $input }
      }
    }
    set level $next
  }
  set launch_memo($key) [lsort [dict keys $found]]
  return $launch_memo($key)
}

# The units nearest a net downstream, alike, and whether a scan input is among the nearest loads
array set capture_memo {}
proc capturing_units {start} {
  global capture_memo
  set key [$start getId]
  if {[info exists capture_memo($key)]} { return $capture_memo($key) }
  set seen [dict create $key 1]
  set level [list $start]
  set found {}
  set scan 0
  while {[llength $level] && ![llength $found]} {
    set next {}
    while {[llength $level]} {
      set net [lindex $level end]
      set level [lrange $level 0 end-1]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { dict set found port 1 }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_register $master]} {
          dict set found [unit_of $inst] 1
          if {[[$iterm getMTerm] getName] eq "SI"} { set scan 1 }
          continue
        }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set id [[$output getNet] getId]
          if {[dict exists $seen $id]} continue
          dict set seen $id 1
          if {[is_buffer $master]} { lappend level [$output getNet] } else { lappend next [$output getNet] }
        }
      }
    }
    set level $next
  }
  set capture_memo($key) [list [lsort [dict keys $found]] $scan]
  return $capture_memo($key)
}

# Hold buffers as the repair names them
set buffers {}
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]] && [is_buffer [$inst getMaster]]} { lappend buffers $inst }
}
if {![llength $buffers]} {
  puts "FAIL hold buffers: no buffer named $pattern in $env(HOLD_BUFFERS_DB)"
  exit 1
}

set counts {}
set scan_counts {}
set chains 0
set unknown 0
foreach inst $buffers {
  set inputs [input_nets $inst]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    incr unknown
    continue
  }
  set driver [driver_of [lindex $inputs 0]]
  if {$driver eq "port" || $driver eq "" || ![string match $pattern [[$driver getInst] getName]]} { incr chains }
  set from [launching_units [lindex $inputs 0]]
  lassign [capturing_units [lindex $outputs 0]] to scan
  if {![llength $from]} { set from unknown }
  if {![llength $to]} { set to unknown }
  set class "[join $from +] to [join $to +]"
  dict incr counts $class
  if {$scan} { dict incr scan_counts $class }
}
if {$unknown} { puts "FAIL hold buffers: $unknown buffers have not one input and one output net" }

set total [llength $buffers]
set rows {}
dict for {class count} $counts { lappend rows [list $class $count] }
set rows [lsort -integer -decreasing -index 1 [lsort -index 0 $rows]]
set width [tcl::mathfunc::max 5 {*}[lmap row $rows { string length [lindex $row 0] }]]
puts "NOTE [llength $buffers] buffers named $pattern in [$block getName], in $chains chains, from $env(HOLD_BUFFERS_DB)"
puts [format "TABLE %-*s %8s %7s %15s" $width class buffers share "on scan inputs"]
foreach row $rows {
  lassign $row class count
  set scan [expr {[dict exists $scan_counts $class] ? [dict get $scan_counts $class] : 0}]
  puts [format "TABLE %-*s %8d %6.1f%% %15d" $width $class $count [expr {100.0 * $count / $total}] $scan]
}
puts [format "TABLE %-*s %8d %6.1f%%" $width total $total 100.0]
puts DONE
