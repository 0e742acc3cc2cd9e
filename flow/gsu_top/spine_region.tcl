# Top placement preparation: the query distributor in the middle of the spine

# The plan puts the query distributor in the middle of the spine, and the stream wires on M7 over partitions 5 and 6
# between the north pin strip and the spine. Left free, global placement put most of the distributor (1,159 of its
# 1,234 cells, all 257 beat registers among them) in the north pin strip, whose 5.4 um hold 20 rows over partitions 4
# to 7 (t13's placed database). Its broadcast to the eight partitions and the spine then ran along the strip and down
# over the partitions, where only M7 is free, and global routing overflowed in and under the strip (t12: 1,682 units,
# mostly M6 at x 287 to 290 um; t13, with the beat registers held in the strip under the pins: 60,167). Holding the
# registers under the pins, the registers followed the pins west, or the wires moved down (trials pinx and pinr).
#
# Here every cell of the distributor joins an inclusive region over the spine, from the middle of partition 5 to the
# middle of partition 6, which is the span of the stream pins' region on the north edge. It is made ahead of the
# global placement without pins, so that the pin placer then finds the beat registers below the pins' region. Other
# cells may still stand in the region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spine_region_box {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "No partition instance $name."
  }
  return [$inst getBBox]
}
set p1 [spine_region_box $block u_partition_1]
set p5 [spine_region_box $block u_partition_5]
set p6 [spine_region_box $block u_partition_6]
set x0 [expr {([$p5 xMin] + [$p5 xMax]) / 2}]
set x1 [expr {([$p6 xMin] + [$p6 xMax]) / 2}]
set y0 [$p1 yMax]
set y1 [$p5 yMin]
if {$y1 <= $y0} {
  utl::error FLW 964 "The spine between partitions 1 and 5 is empty ([expr {$y0 / double($dbu)}] to [expr {$y1 / double($dbu)}] um)."
}

set region [odb::dbRegion_create $block spine_distributor_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region spine_distributor_group]
set count 0
set registers 0
foreach inst [$block getInsts] {
  if {[string match {u_distributor/*} [$inst getName]]} {
    $group addInst $inst
    incr count
    if {[string match {u_distributor/beat*} [$inst getName]]} {
      incr registers
    }
  }
}
# The distributor holds 257 beat registers (query_tdata and query_tlast).
if {$registers != 257} {
  utl::error FLW 965 "Found $registers beat registers of the query distributor, not 257."
}
puts [format "spine_region: %d cells of the query distributor (%d beat registers) held in %.1f to %.1f um by %.1f to %.1f um" \
  $count $registers [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
