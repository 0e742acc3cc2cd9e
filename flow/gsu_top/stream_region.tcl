# Top global placement preparation: the query distributor's beat registers under the query pins

# The 256 query_tdata pins stand in the plan's region on the north edge (the middle of partition 5 to the middle of
# partition 6), and the pin placer put them at its west end (288.6 to 327.0 um on t12). Global placement then set the
# beat registers that they feed from 188.3 to 297.4 um, so the wires ran west along the 5.4 um pin strip, and global
# routing overflowed there by 1,682 units (run t12; 1,964 in a probe without the tree). Widening the pin region
# instead let the registers follow the pins west into the west bay (trial pinx). Here the beat registers join a
# region over the pins' span, 15 um wider on each side, in the strip's top rows; other cells may still stand there.
# With 5 um on each side, detailed placement left one register outside the region (DPL-0008, trial pinr).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x0 ""
set x1 ""
foreach bterm [$block getBTerms] {
  if {![string match query_tdata* [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
  if {$x1 eq "" || [$box xMax] > $x1} { set x1 [$box xMax] }
}
if {$x0 eq ""} {
  utl::error FLW 961 "No query_tdata pin is placed."
}
set core [$block getCoreArea]
set y1 [$core yMax]
set y0 [expr {$y1 - round($::env(STREAM_REGION_HEIGHT) * $dbu)}]
set x0 [expr {$x0 - round(15 * $dbu)}]
set x1 [expr {$x1 + round(15 * $dbu)}]
set region [odb::dbRegion_create $block stream_beat_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region stream_beat_group]
set count 0
foreach inst [$block getInsts] {
  if {[string match {u_distributor/beat*} [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
if {$count != 257} {
  utl::error FLW 962 "Found $count beat registers of the query distributor, not 257."
}
puts [format "stream_region: %d beat registers held in %.1f to %.1f um by %.1f to %.1f um" $count \
  [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
