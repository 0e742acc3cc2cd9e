# Partition SRAM placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# Find each SRAM by its wrapper's path and its master
proc find_sram {block path master} {
  set inst [$block findInst "$path/u_macro"]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 901 "No $master found at $path/u_macro."
  }
  return $inst
}

# Return the lowest row-aligned y at which a macro still ends below top, with a gap
# SRAMs that abut leave no room between one's M4 pins, which stand 12 nm from its edge, and the other's M4 obstruction.
# With the pool abutting visited way 0, one M4 spacing marker stayed through every routing iteration. The other stacks
# leave 96 and 144 nm, and routed clean.
set ::stack_gap 0.05
proc row_below {top inst core_bottom} {
  set height [expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
  set rows [expr {floor(($top - $::stack_gap - $height - $core_bottom) / 0.27 + 1e-6)}]
  return [expr {$core_bottom + $rows * 0.27}]
}

proc place_sram {inst x y orientation} {
  puts "Placing [$inst getName] ([[$inst getMaster] getName]) $orientation at ($x, $y)"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set staging_lo [find_sram $block u_staging_lo fakeregfile_128x64]
set staging_hi [find_sram $block u_staging_hi fakeregfile_128x64]
set way0 [find_sram $block u_visited/u_way0 fakeram_256x64]
set pool [find_sram $block u_pool fakeram7_128x64]
set adjacency [find_sram $block u_reader/u_adjacency fakeram_256x64]
set way1 [find_sram $block u_visited/u_way1 fakeram_256x64]

# West edge, from north: staging pair, visited way 0, pool
# Every SRAM has its pins on its left edge, so the west column is mirrored (MY) to turn them toward the logic. The outer staging SRAM's pins face a 5.4 um channel between the pair, which holds its input hold buffers.
set regfile_width [expr {[[$staging_lo getMaster] getWidth] / $dbu}]
set inner_x [expr {$core_left + 0.054 * ceil(($regfile_width + 5.4) / 0.054 - 1e-6)}]
set staging_y [row_below $core_top $staging_lo $core_bottom]
place_sram $staging_lo $core_left $staging_y MY
place_sram $staging_hi $inner_x $staging_y MY
set way0_y [row_below $staging_y $way0 $core_bottom]
place_sram $way0 $core_left $way0_y MY
set pool_y [row_below $way0_y $pool $core_bottom]
place_sram $pool $core_left $pool_y MY

# East edge, from north: adjacency, visited way 1
set ram_width [expr {[[$adjacency getMaster] getWidth] / $dbu}]
set east_x [expr {$core_left + 0.054 * floor(($core_right - $ram_width - $core_left) / 0.054 + 1e-6)}]
set adjacency_y [row_below $core_top $adjacency $core_bottom]
place_sram $adjacency $east_x $adjacency_y R0
set way1_y [row_below $adjacency_y $way1 $core_bottom]
place_sram $way1 $east_x $way1_y R0
