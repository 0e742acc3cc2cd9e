# Top hold repair after global routing

# Time hold on the global routes' parasitics, read back as SPEF
# On the live global route estimate, every hold buffer made the repair reroute its nets before it went on to the
# next endpoint, about five seconds an endpoint on this design, and t20's repair had treated 850 of its 3,987
# endpoints after more than an hour. Read back from SPEF, the estimate stays on every net that the repair leaves
# alone, the clock nets among them, and a net that the repair changes is estimated from placement until the
# incremental route below routes it.
set hold_spef $::env(OBJECTS_DIR)/route_hold.spef
estimate_parasitics -global_routing -spef_file $hold_spef
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set corner_spef [file rootname $hold_spef]_$corner.spef
  if {![file exists $corner_spef]} {
    utl::error FLW 975 "The global route estimate for corner $corner was not written to $corner_spef."
  }
  read_spef -corner $corner $corner_spef
}
puts "route_hold: global route parasitics read back for $::env(CORNERS)"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair hold with the kit's delay cells
# The HBM inputs need some 60 to 90 ps each at FF, since an input's hold check launches at the reference register's
# early clock and captures at the port register's late clock with no credit for their shared path. HB4xp67 gives
# about 38 ps at FF in 0.102 um2, against 15 ps in 0.073 um2 for BUFx2, so the repair needs about half as many
# cells in the bay beside the HBM pins, where t16 and t17 overflowed. The platform bars every *xp* cell for pin
# access, and these four are let through for this repair only.
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $delay_cells
global_route -start_incremental
repair_timing_helper_stock -hold
detailed_placement
global_route -end_incremental
set_dont_use $delay_cells
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr hold_cells [[$inst getMaster] getName]
  }
}
puts "route_hold: hold cells of the tree stage and this repair, by master: $hold_cells"

# Repair slew and setup again on the same parasitics
# Legalizing the hold cells moves drivers that the first repair had met. On t22 one reset net of channel 2's first
# response stage reached a 745 ps slew and clk_core setup fell to -270.6 ps. This second repair took a probe of t22
# to -70.6 ps with hold unchanged. Buffer removal is left out, because it would undo hold cells.
global_route -start_incremental
repair_design_helper_stock
repair_timing_helper_stock -setup -skip_buffer_removal
detailed_placement
global_route -end_incremental
puts "route_hold: slew and setup repaired again after the hold repair"

# Time the repaired design on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
