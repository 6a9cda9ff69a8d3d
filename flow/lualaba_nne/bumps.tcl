# Bump sites over the M9 mesh, printed as the supply sources of the drop analysis
source flow/common/session.tcl
read_db $build_dir/[expr {[info exists ::env(BUMP_STAGE)] ? $::env(BUMP_STAGE) : "6_final.odb"}]
set block [ord::get_db_block]

# Each rail's bumps stand two strap pitches apart across and 50 um apart along the straps, and the
# two rails are offset by half of that both ways. A bump covers a 16 um pad, and the analysis is fed
# at three points on the strap under each pad.
set pad 16.0
set row_pitch 50.0
set feed_offsets {-6.0 0.0 6.0}

proc straps {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
      lappend found [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] { ord::dbu_to_microns $value }]
    }
  }
  return [lsort -real -index 0 -unique $found]
}

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set centre [expr {$die_height / 2.0}]
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}]]

set east_reach 30.0
foreach net {VDD VSS} first {0 1} row_shift {0.5 0.0} {
  set points {}
  set bumps 0
  set index 0
  set net_straps [straps [$block findNet $net] M9]
  # A rail whose alternate straps end more than east_reach um short of the east edge also gets
  # bumps on its eastmost strap. The die of release 1.2 ends short of VDD's eleventh column,
  # which left the east edge 51 um from the nearest VDD bump.
  set last [expr {[llength $net_straps] - 1}]
  set last_bumped [expr {$last % 2 == $first ? $last - 1 : $last}]
  lassign [lindex $net_straps $last_bumped] x_low - x_high
  set east_gap [expr {$die_width - ($x_low + $x_high) / 2.0}]
  foreach strap $net_straps {
    set skipped [expr {$index % 2 == $first}]
    if {$skipped && !($index == $last && $east_gap > $east_reach)} {
      incr index
      continue
    }
    incr index
    lassign $strap x_low y_low x_high y_high
    set x [expr {($x_low + $x_high) / 2.0}]
    # The westmost VSS strap lies 7.56 um from the die edge, so its pads move inward onto the
    # die while the strap stays under them. Dropping that column left the west edge 50 um from
    # the nearest VSS bump.
    set pad_x [expr {min(max($x, $pad / 2), $die_width - $pad / 2)}]
    if {$x_low < $pad_x - $pad / 2 || $x_high > $pad_x + $pad / 2} continue
    set lowest [expr {$centre + ($row_shift - ceil($centre / $row_pitch)) * $row_pitch}]
    for {set y $lowest} {$y < $die_height} {set y [expr {$y + $row_pitch}]} {
      if {$y - $pad / 2 < 0 || $y + $pad / 2 > $die_height} continue
      if {$pad_x + $pad / 2 > [lindex $keepout 0] && $y + $pad / 2 > [lindex $keepout 1]} continue
      if {$y - $pad / 2 < $y_low || $y + $pad / 2 > $y_high} continue
      incr bumps
      foreach offset $feed_offsets {
        lappend points [format {["M9", %.2f, %.2f]} $x [expr {$y + $offset}]]
      }
    }
  }
  puts "# $net: $bumps bumps, [llength $points] feed points"
  puts "sources.$net = \[[join $points {, }]\]"
}
