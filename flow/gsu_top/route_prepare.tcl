# Top global route preparation

# Legalization after repair reaches as far as in placement
source $::env(PROJECT_DIR)/flow/placement_reach.tcl

# Keep the wide rule on the trunk and H-tree only
# Every other clock net with a wide rule lies among the top's registers in the spine, and global routing spent
# round after round on them, dropping the rule from one net a round (GRT-0273, run t5).
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_spine"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "route_prepare: wide rule kept on the trunk and H-tree, taken off $cleared other clock nets"
