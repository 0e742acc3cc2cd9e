# Partition pin placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]

# Find the inner edges of the SRAM columns
set west_limit 0.0
set east_limit $die_width
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] / $dbu}]
  set right [expr {[$box xMax] / $dbu}]
  if {$left < $die_width / 2} {
    set west_limit [expr {max($west_limit, $right)}]
  } else {
    set east_limit [expr {min($east_limit, $left)}]
  }
}

# Put clk_core at the middle of the north edge
# The partition's tree is balanced from this pin, and the top reaches every copy at the same point of its spine-facing edge.
# The pin stands on the M5 track nearest the middle (tracks at 12 nm plus a multiple of 48 nm), and wholly inside the
# outline: centred on the edge, it reached 0.12 um past it, and the abstract's obstructions with it.
set middle [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
set pin_length 0.24
place_pin -pin_name clk_core -layer M5 -location [list $middle [expr {$die_top - $pin_length / 2}]] -pin_size [list 0.024 $pin_length]

# Keep every other pin on the north edge between the SRAM columns
# Leave 4 um clear of each column, so that pins never sit over an SRAM's pin edge.
set first [expr {$west_limit + 4.0}]
set last [expr {$east_limit - 4.0}]
puts "Pins on the north edge from $first to $last um"
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk_core"} {
    lappend names [$bterm getName]
  }
}
# Split the pins into two ranges that leave 3 um clear on each side of clk_core
# A signal pin placed against the clock pin on M5 shorted to it in routing.
set clear 3.0
set half [expr {[llength $names] / 2}]
set_io_pin_constraint -region top:$first-[expr {$middle - $clear}] -pin_names [lrange $names 0 [expr {$half - 1}]]
set_io_pin_constraint -region top:[expr {$middle + $clear}]-$last -pin_names [lrange $names $half end]
