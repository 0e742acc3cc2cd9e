# Top-level pin placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / $dbu}]

# Find the partition columns
proc partition_box {block name} {
  set box [[$block findInst $name] getBBox]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
lassign [partition_box $block u_partition_0] p0_left p0_bottom p0_right p0_top
lassign [partition_box $block u_partition_1] p1_left p1_bottom p1_right p1_top
lassign [partition_box $block u_partition_2] p2_left p2_bottom p2_right p2_top
lassign [partition_box $block u_partition_5] p5_left p5_bottom p5_right p5_top
lassign [partition_box $block u_partition_6] p6_left p6_bottom p6_right p6_top

proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Put clk_core and rst_core_n at the southwest corner
# The clock generator and the HBM PHY sit at that corner, so the trunk starts there.
# The pin stands wholly inside the die, on an M4 track (12 nm plus a multiple of 48 nm).
set clock_y [expr {0.012 + 0.048 * round(($p0_bottom + 2.0 - 0.012) / 0.048)}]
place_pin -pin_name clk_core -layer M4 -location [list 0.12 $clock_y] -pin_size {0.24 0.024}
set_io_pin_constraint -region left:[expr {$p0_bottom + 3.0}]-[expr {$p0_bottom + 10.0}] -pin_names rst_core_n

# Keep the HBM channels on the south half of the west edge
set hbm [port_names $block {hbm*}]
set_io_pin_constraint -region left:[expr {$p0_bottom + 10.0}]-[expr {$p0_top + 30.0}] -pin_names $hbm
puts "[llength $hbm] HBM pins at the southwest"

# Keep the query and result streams on the north edge over partitions 5 and 6
set streams [port_names $block {query_* result_*}]
set first [expr {($p5_left + $p5_right) / 2}]
set last [expr {($p6_left + $p6_right) / 2}]
set_io_pin_constraint -region top:$first-$last -pin_names $streams
puts "[llength $streams] stream pins on the north edge from $first to $last um"

# Put the ring, TAP and scan pins on the south edge in the mouth of the channel between partitions 1 and 2
# Under the partitions only M7 is free, and the ring clock's tree, with its wide rule, overflowed global routing
# from pins there (run t5). The 98 pins do not fit the channel's M7 tracks clear of the straps, so they stand on
# every other M5 track of the channel.
set test [lsort -dictionary [port_names $block {ring_* clk_ring rst_ring_n tck tms tdi tdo trst_n scan_*}]]
set first [expr {0.012 + 0.048 * ceil(($p1_right + 0.2 - 0.012) / 0.048)}]
set last [expr {$p2_left - 0.2}]
set slots [expr {int(floor(($last - $first) / 0.096)) + 1}]
if {$slots < [llength $test]} {
  utl::error FLW 951 "The channel between partitions 1 and 2 holds $slots pins on M5, not [llength $test]."
}
set x [expr {$first + 0.096 * (($slots - [llength $test]) / 2)}]
foreach name $test {
  place_pin -pin_name $name -layer M5 -location [list $x 0.12] -pin_size {0.024 0.24}
  set x [expr {$x + 0.096}]
}
puts "[llength $test] ring, TAP and scan pins on M5 in the channel from $first to $last um"

# Keep the north and south edge pins off the M7 supply straps
# Those pins stand on M7 and their wires run straight over the partitions, where M7 is the only free layer. A pin
# under a strap had no track out (run t5: global routing overflowed along whole strap columns).
set excludes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set left [expr {[$box xMin] / $dbu - 0.1}]
      set right [expr {[$box xMax] / $dbu + 0.1}]
      if {[$box yMax] / $dbu > $die_top - 10.0} {
        lappend excludes -exclude top:$left-$right
      }
      if {[$box yMin] / $dbu < 10.0} {
        lappend excludes -exclude bottom:$left-$right
      }
    }
  }
}
set ::env(PLACE_PINS_ARGS) [concat [expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : ""}] $excludes]
puts "[expr {[llength $excludes] / 2}] stretches of the north and south edges kept clear of M7 straps"

