# Top placement preparation: the query distributor in the middle of the spine

# The plan puts the query distributor in the middle of the spine, and the stream wires on M7 over partitions 5 and 6
# between the north pin strip and the spine. Left free, global placement put most of the distributor (1,159 of its
# 1,234 cells, all 257 beat registers among them) in the north pin strip, whose 5.4 um hold 20 rows over partitions 4
# to 7 (t13's placed database). Its broadcast to the eight partitions and the spine then ran along the strip and down
# over the partitions, where only M7 is free, and global routing overflowed in and under the strip (t12: 1,682 units,
# mostly M6 at x 287 to 290 um; t13, with the beat registers held in the strip under the pins: 60,167). Holding the
# registers under the pins, the registers followed the pins west, or the wires moved down (trials pinx and pinr).
#
# Here every cell of the distributor joins a region at the north edge of the spine, centred between the middle of
# partition 5 and the middle of partition 6, which is the stream pins' region on the north edge. It is made ahead of
# the global placement without pins, so that the pin placer then finds the beat registers below the pins' region.
# Global placement keeps every other cell out of a region, whatever its type: with the region over the whole spine
# from the middle of partition 5 to the middle of partition 6 (154.5 by 60.5 um), the spine there held 0 to 17% of
# cells against 40 to 48% on either side, 843 cells went into the rows of the channels between partitions 1 and 2
# and 5 and 6, and global routing overflowed by 4,707 units at those channels' mouths (t14's placement, probe
# without the tree). The region is therefore sized from the distributor's own cell area, at the density
# DISTRIBUTOR_REGION_DENSITY, over DISTRIBUTOR_REGION_HEIGHT of the spine.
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
set centre [expr {([$p5 xMin] + [$p5 xMax] + [$p6 xMin] + [$p6 xMax]) / 4}]
set y1 [$p5 yMin]
set y0 [expr {$y1 - round($::env(DISTRIBUTOR_REGION_HEIGHT) * $dbu)}]
if {$y0 <= [$p1 yMax]} {
  utl::error FLW 964 "A region of $::env(DISTRIBUTOR_REGION_HEIGHT) um does not fit the spine between partitions 1 and 5."
}

set members {}
set registers 0
set area 0.0
foreach inst [$block getInsts] {
  if {[string match {u_distributor/*} [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match {u_distributor/beat*} [$inst getName]]} {
      incr registers
    }
  }
}
# The distributor holds 257 beat registers (query_tdata and query_tlast).
if {$registers != 257} {
  utl::error FLW 965 "Found $registers beat registers of the query distributor, not 257."
}
set width [expr {$area / $::env(DISTRIBUTOR_REGION_DENSITY) / $::env(DISTRIBUTOR_REGION_HEIGHT)}]
# The region's sides stand on the rows' site grid. Off the grid, detailed placement put cells across its side and its
# region check then failed (DPL-0008, 11 cells; t15's first placement).
set row ""
foreach candidate [$block getRows] {
  set origin [$candidate getOrigin]
  if {[lindex $origin 1] >= $y0 && [lindex $origin 1] < $y1} {
    set row $candidate
    break
  }
}
if {$row eq ""} {
  utl::error FLW 966 "No row in the spine between [expr {$y0 / double($dbu)}] and [expr {$y1 / double($dbu)}] um."
}
set site_origin [lindex [$row getOrigin] 0]
set site_width [[$row getSite] getWidth]
set x0 [expr {$site_origin + $site_width * int(ceil(($centre - $width * $dbu / 2 - $site_origin) / double($site_width)))}]
set x1 [expr {$site_origin + $site_width * int(floor(($centre + $width * $dbu / 2 - $site_origin) / double($site_width)))}]

set region [odb::dbRegion_create $block spine_distributor_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region spine_distributor_group]
foreach inst $members {
  $group addInst $inst
}
puts [format "spine_region: %d cells of the query distributor (%d beat registers, %.1f um2) held in %.1f to %.1f um by %.1f to %.1f um" \
  [llength $members] $registers $area [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
