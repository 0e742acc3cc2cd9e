# Top ECO on the routed database
# Reroutes the nets that the detailed router left with markers, and writes the repaired database as 5_route.odb,
# which the final stage reads. The routed database of the route stage (5_3_fillcell.odb) is left as it was.

# Read the detailed router's markers
# Every line is one of the three kinds that the router writes, or the stage stops.
proc read_markers {path} {
  if {![file exists $path]} {
    utl::error FLW 951 "No marker report $path."
  }
  set markers {}
  set f [open $path r]
  set number 0
  while {[gets $f line] >= 0} {
    incr number
    if {[regexp {^\s*$} $line]} {
      continue
    } elseif {[regexp {^violation type: (.+)$} $line -> type]} {
      lappend markers [dict create type [string trim $type] srcs {} layer {} box {}]
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> srcs] && [llength $markers] > 0} {
      set last [lindex $markers end]
      dict set last srcs [regexp -all -inline {\S+} $srcs]
      lset markers end $last
    } elseif {[regexp {^\s+bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer] && [llength $markers] > 0} {
      set last [lindex $markers end]
      dict set last layer $layer
      dict set last box [list $x0 $y0 $x1 $y1]
      lset markers end $last
    } else {
      utl::error FLW 952 "Unparsed line $number of $path: $line"
    }
  }
  close $f
  foreach marker $markers {
    if {[dict get $marker layer] eq ""} {
      utl::error FLW 953 "A marker of $path has no layer: $marker"
    }
  }
  return $markers
}

set markers [read_markers $::env(ECO_MARKERS)]
puts "eco: [llength $markers] markers in [file tail $::env(ECO_MARKERS)]"

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Nets to reroute
# A marker names its nets as net:NAME among its sources. The supplies are special nets and stay as the grid drew them.
set reroute [dict create]
set narrow [dict create]
foreach marker $markers {
  set type [dict get $marker type]
  set layer [dict get $marker layer]
  puts "eco: marker $type on $layer at [dict get $marker box]: [dict get $marker srcs]"
  foreach src [dict get $marker srcs] {
    if {![regexp {^net:(.+)$} $src -> name]} {
      continue
    }
    # The router writes a name as the database holds it (data\[3\] for a bit of a flattened bus), and a name
    # without its escapes is tried too
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map [list "\\" ""] $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 954 "Marker net $name is not in the database."
    }
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    dict set reroute $name 1
    # The wide rule breaks a layer's rectangles-only rule where a wide wire meets a via, and the router did not mend
    # it in 64 iterations on M5 (run t7) or in 24 on M4 (run t9). Such a net keeps double spacing on every layer, and
    # double width on every layer but those of its markers.
    set rule [$net getNonDefaultRule]
    if {$type eq "Rect Only" && $rule ne "NULL" && [$rule getName] eq "clock_spine"} {
      dict lappend narrow $name $layer
    }
  }
}

# The spine rule of the clock tree: double width on M2 to M4 and on M6 and M7, double spacing on M2 to M7
set spine_wide {M2 M3 M4 M6 M7}
foreach name [dict keys $narrow] {
  set dropped [lsort -unique [dict get $narrow $name]]
  set width {}
  foreach wide $spine_wide {
    if {[lsearch -exact $dropped $wide] < 0} {
      lappend width $wide *2
    }
  }
  set ndr clock_spine_no_[join $dropped _]
  if {[$block findNonDefaultRule $ndr] eq "NULL"} {
    create_ndr -name $ndr -spacing {M2:M7 *2} -width $width
  }
  assign_ndr -ndr $ndr -net $name
  puts "eco: $name takes the wide rule without the width on [join $dropped {, }]"
}

# Take the wires off, and keep the guides, within which the router lays them again
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  set guides [llength [$net getGuides]]
  if {$guides == 0} {
    utl::error FLW 955 "Net $name has no global route guide to reroute in."
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: rerouting $name in its $guides guides"
}
puts "eco: [dict size $reroute] nets to reroute, [dict size $narrow] of them with the wide rule changed"

# Detailed route with the flow's own settings
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set_propagated_clock [all_clocks]
if {[dict size $reroute] > 0} {
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log {*}$additional_args -verbose 1
} else {
  close [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt w]
}

set left [read_markers $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
puts "eco: [llength $left] markers left after the ECO"
foreach marker $left {
  puts "eco: left [dict get $marker type] on [dict get $marker layer] at [dict get $marker box]: [dict get $marker srcs]"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 956 "The design has unrouted nets after the ECO."
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: wrote 5_route.odb"
