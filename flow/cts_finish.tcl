# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the nets of the tree below a net, with their driving buffers
proc tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(clkbuf|delaybuf)} [$inst getName]] || [string match clkbuf_sram* [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

proc rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Give back a clock to the gates that the tree builder left without one
# Run with its nets listed, the tree builder disconnected the clock pin of one copied clock gate of the top's merge
# and left its registers unclocked (u_merge/g_entry[36].u_gate/u_icg_copy_0 in run t11, g_entry[24] in trial ctsk).
# Such a gate goes on the leaf net of its old clock net's tree whose driver stands nearest to it.
set reconnected 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} continue
  set name [$inst getName]
  if {![info exists ::cts_gate_clock_nets] || ![dict exists $::cts_gate_clock_nets $name]} {
    utl::error FLW 945 "Clock gate $name has no clock, and its net before the tree is not known."
  }
  set root [$block findNet [dict get $::cts_gate_clock_nets $name]]
  lassign [$inst getLocation] gate_x gate_y
  set best ""
  set best_distance 1e18
  foreach net [concat [list $root] [tree_nets $root]] {
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(clkbuf|delaybuf)} [[$iterm getInst] getName]]} {
        set leaf 1
      }
    }
    if {!$leaf} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 946 "No leaf net below [$root getName] for clock gate $name."
  }
  $clock_pin connect $best
  incr reconnected
  puts "Clock gate $name had lost its clock, now on [$best getName]"
}
puts "Clock gates given back a clock: $reconnected"

# Buffer the clock at its pin
# The pin's driver is a small buffer, and the tree's root stands at the middle of the sinks, tens of um away. The tree builder skips a net that already holds a buffer, so this one goes in after it.
# At the top, clock_trunk.tcl has put the root buffer there already.
if {![info exists ::clock_trunk_middle_net]} {
  set clock_net [[$block findBTerm clk_core] getNet]
  set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$clock_net getName] -location [list $root_x $root_y] \
    -buffer_name clkbuf_pin -net_name clknet_pin
  puts "Buffered clk_core at its pin ($root_x, $root_y)"
}

# Balance the top's own registers against the partitions
if {[info exists ::env(CTS_BALANCE_TCL)]} {
  source $::env(CTS_BALANCE_TCL)
}

# Find the registers' median clock arrival
estimate_parasitics -placement
set arrivals {}
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [incr count] % 10 != 0} continue
  set arrival [rise_arrival [$inst getName]/CLK]
  if {$arrival > 0} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "Register clock arrival: median %.1f ps over %d samples" $median [llength $arrivals]]

# Hang each SRAM on a net of its own tree, through a buffer of its own
# An SRAM clock pin loads 25 fF, so the buffer stands by the macro's clock pins. Its tree net is picked so that the SRAM is clocked slightly ahead of the registers, which eases hold at its inputs.
set sram_target [expr {$median - 15.0}]
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend sram_pins $inst_name [list $pin_name $net_name]
}
dict for {inst_name pins} $sram_pins {
  set inst [$block findInst $inst_name]
  set root [$block findNet [lindex $pins 0 1]]
  set pin_x 0
  set pin_y 0
  foreach pin $pins {
    lassign [[$inst findITerm [lindex $pin 0]] getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / [llength $pins]}]
    set pin_y [expr {$pin_y + $y / [llength $pins]}]
  }

  # Estimate each net's arrival at the macro as its driver's, plus the wire and the buffer
  set best ""
  set best_error 1e18
  foreach net [tree_nets $root] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {[rise_arrival [$driver getName]/Y] + 0.3 * $distance + 30.0}]
    set error [expr {abs($estimate - $sram_target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    utl::error FLW 901 "No tree net below [$root getName] found for $inst_name"
  }

  set suffix [string map {/ _} $inst_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clkbuf_sram_$suffix]
  set buffer_net [odb::dbNet_create $block clknet_sram_$suffix]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffer_net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $buffer_net
  }
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "Clocked $inst_name from [$best getName]"
}

# Report the SRAMs' arrivals against the registers'
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  puts [format "Clock arrival at %s/%s: %.1f ps (registers' median %.1f)" $inst_name $pin_name [rise_arrival $inst_name/$pin_name] $median]
}

global_connect

# Route the trunk at double width and double spacing
# A trunk net drives only tree buffers, so the leaves keep the default rule.
if {[info exists ::env(CTS_TRUNK_NDR)] && $::env(CTS_TRUNK_NDR)} {
  create_ndr -name clock_trunk -spacing {M2:M7 *2} -width {M2:M7 *2}
  set trunk_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set loads 0
    set buffer_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[regexp {^(clkbuf|delaybuf)} [[$iterm getInst] getName]]} {
        incr buffer_loads
      }
    }
    if {$loads > 0 && $loads == $buffer_loads} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_nets
    }
  }
  puts "Gave $trunk_nets trunk nets the double-width, double-spacing rule"
}

# Read the constraints again with the tree built
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the insertion delay at the slow corner
report_clock_latency
report_clock_skew

# Repair setup and hold with the real tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Every clock gate and register keeps a clock
set unclocked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICG|SDF|DFF|DLL)} $master]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] eq "NULL"} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked] > 0} {
  utl::error FLW 947 "[llength $unclocked] clock gates and registers have no clock after the tree, among them [lrange $unclocked 0 4]."
}
