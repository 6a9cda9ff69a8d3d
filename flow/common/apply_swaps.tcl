# The ECO's threshold swaps on the routed database, in a session without extraction
source flow/common/session.tcl
set swaps $build_dir/5_eco_swaps.txt
if {![file exists $swaps]} {
  # The ECO routed the block again and saved its own database.
  if {![file exists $build_dir/5_eco.odb]} { error "the ECO left neither a swap list nor a database" }
  exit
}
read_db $build_dir/5_route.odb
set block [ord::get_db_block]
set channel [open $swaps]
set count 0
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "ECO swap $line: no such cell or master" }
  if {![$inst swapMaster $master]} { error "ECO swap $line: the masters differ in pins" }
  incr count
}
close $channel
puts "ECO: $count threshold swaps applied to the routed database"
save_stage 5_eco.odb
