# Constraints of a routed level in one mode, evaluated on its final database at the slow corner
source flow/common/session.tcl
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)

# The kit gives the clock gate's CLK to GCLK arc a condition on ENA and SE, and the timer drops
# the arc wherever scan_en is held at 1, as in shift. Sign-off reads the libraries without it, so
# the registers behind the gates count towards the mean clock arrival, and here too.
source [file join $kit_dir liberty_suppressions.tcl]
define_corners $corner_slow
foreach lib [liberty_files $corner_slow] {
  if {[string match *SEQ* $lib]} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text
    set lib $build_dir/reports/[file tail $lib].[pid]
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $lib
    file delete $lib
  } else {
    read_liberty $lib
  }
}
foreach macro_lib $macro_libs { read_liberty [dict get $macro_lib $corner_slow] }
read_db $build_dir/6_final.odb
read_spef $handoff_dir/${design}_$corner_slow.spef

# The mode's constraints as sign-off reads them, without the flow's changes to the scan ports
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]
set_propagated_clock [all_clocks]

# The timer writes what it holds, so each port budget comes out as its number and the register
# whose clock arrival it counts from.
set sdc $handoff_dir/$design.$mode.sdc
write_sdc -no_timestamp -digits 6 $sdc.body
set channel [open $sdc.body]
set text [read $channel]
close $channel
file delete $sdc.body
set channel [open $sdc w]
puts $channel "# $design, $mode mode, from the final database with its parasitics at $corner_slow"
puts $channel "# Port budgets as in the sign-off run $::env(HANDOFF_RUN)"
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $text
close $channel
