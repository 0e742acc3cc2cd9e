# Top clock balance

# Repair the nets that the clock gate copies load
# clock_trunk.tcl gives each copy the enable and the test enable of its original, and those nets were last repaired
# in placement. Left so, the test enable reached the copies with up to 1.95 ns of slew at SS and ten enable drivers
# broke their capacitance limit (2,537 slew and 10 capacitance misses in sign-off run s6 on t9). Clock nets are not
# touched, and cts_finish.tcl legalizes the new buffers with the rest.
estimate_parasitics -placement
repair_design

# Clock the top's registers at the partitions' depth
# The partitions' flops are clocked at their pin's arrival plus the partition's own insertion delay
# (PARTITION_CLOCK_LATENCY). Delay buffers go in ahead of each register tap until its registers' median arrival is
# within CTS_PAD_TOLERANCE of the partitions' flops. A tap that is late stays as it is.
proc clock_median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
proc tap_registers {block tap_name} {
  set pins {}
  set pending [list [[[$block findInst $tap_name] findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master_name]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDFH|DFF|DLL)} $master_name]} {
        # Scan flops, and the flops and latches off the chains (the synchronizers, and the chains' lockup latches):
        # t12's north strip tap drove no scan flop
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return $pins
}
proc branch_arrivals {block register_pins} {
  # Estimate the clock wires at M5's capacitance and half its resistance
  # The trunk, the H-tree and the upper levels of the registers' tree are routed at double width, and their long
  # wires set the balance. The leaves are single width, but short.
  set_wire_rc -clock -resistance [expr {0.0193005 / 2}] -capacitance 0.171593
  estimate_parasitics -placement
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "beam_partition"} {
      lappend partitions [rise_arrival [$inst getName]/clk_core]
    }
  }
  set registers [lmap pin $register_pins {rise_arrival $pin}]
  return [list [clock_median $partitions] [clock_median $registers] [llength $registers]]
}
proc pad_branch {block target_name index} {
  set master [[ord::get_db] findMaster $::env(CTS_PAD_BUFFER)]
  set target [[$block findInst $target_name] findITerm A]
  set input [$target getNet]
  set pad [odb::dbInst_create $block $master clkbuf_pad_${index}]
  set output [odb::dbNet_create $block clknet_pad_${index}]
  $output setSigType CLOCK
  $target disconnect
  [$pad findITerm A] connect $input
  [$pad findITerm Y] connect $output
  $target connect $output
  lassign [[$block findInst $target_name] getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  assign_ndr -ndr clock_spine -net [$output getName]
}
# Split wide leaves
# The tree builder gave one leaf buffer of the south pin strip 31 registers spread over 149 um of the strip's one
# row, and sign-off read 111.8 ps of clock slew at TT there (u_ring/error_count[1], 56 pins over the limit of 60 ps,
# run t11s); 48 leaf nets of t11 had their sinks over more than 60 um. A leaf net whose sinks, all registers, clock
# gates or macros, spread over more than CTS_LEAF_SPAN um (half perimeter) is cut along its longer side into groups
# of as nearly equal extent as the sinks allow, and each further group gets a buffer of the leaf driver's own cell,
# fed from the driver's input net and placed at the group's centre, so that every sink keeps its depth in the tree.
proc split_wide_leaves {block span_limit} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$span_limit * $dbu}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
    # Only the tree builder's own buffers and earlier splits; the trunk, the taps and the delay buffers stay whole
    if {![regexp {^clkbuf_(leaf_|[0-9]+_|split_)} [$driver_inst getName]]} continue
    set sinks {}
    set pure 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(clkbuf|delaybuf)} [[$iterm getInst] getName]]} {
        set pure 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {!$pure || [llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $limit} continue
    lappend leaves [list $net $driver_inst $sinks $dx $dy]
  }
  set added 0
  foreach leaf $leaves {
    lassign $leaf net driver_inst sinks dx dy
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sinks [lsort -real -index $axis $sinks]
    set groups [expr {min([llength $sinks], int(ceil(($dx + $dy) / double($limit))))}]
    set input_net [[$driver_inst findITerm A] getNet]
    set master [$driver_inst getMaster]
    set per [expr {double([llength $sinks]) / $groups}]
    for {set g 0} {$g < $groups} {incr g} {
      set members [lrange $sinks [expr {int(round($g * $per))}] [expr {int(round(($g + 1) * $per)) - 1}]]
      if {[llength $members] == 0} continue
      set cx [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / double([llength $members]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / double([llength $members]))}]
      if {$g == 0} {
        $driver_inst setLocation $cx $cy
        $driver_inst setPlacementStatus PLACED
        continue
      }
      set name clkbuf_split_$::clock_split_count
      set buffer [odb::dbInst_create $block $master $name]
      set buffer_net [odb::dbNet_create $block clknet_split_$::clock_split_count]
      incr ::clock_split_count
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $buffer_net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $buffer_net
      }
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      incr added
    }
    puts [format "Clock leaves: %s, %d sinks over %.0f by %.0f um, in %d groups" [$net getName] [llength $sinks] \
      [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] $groups]
  }
  puts "Clock leaves: [llength $leaves] leaf nets over $span_limit um split, $added buffers added"
  return [llength $leaves]
}
# Move a leaf buffer that stands far from its sinks to their centre
# The tree builder places its buffers by the topology of the whole tap's sinks, not of each leaf's: on t16's tree
# database the leaf buffer clkbuf_3_7_0_clknet_register_tap_0_wide stood at x 63.5 um, and its 13 clock gates, all
# within 27 by 33 um, at x 163 to 190 um. Its net had 298 ps of slew at the farthest gate, whose registers were then
# clocked 160 ps after the launching registers of a scan hop, and hold repair stopped at -49 ps on it. A leaf buffer
# whose sinks' centre lies more than half of CTS_LEAF_SPAN um (Manhattan) away moves there, so that the long wire is
# on its input net, which drives buffers only.
proc pull_leaf_drivers {block span_limit} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$span_limit * $dbu / 2.0}]
  set moved 0
  set farthest 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
    if {![regexp {^clkbuf_(leaf_|[0-9]+_|split_)} [$driver_inst getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set pure 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(clkbuf|delaybuf)} [[$iterm getInst] getName]]} {
        set pure 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {!$pure || $count == 0} continue
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance <= $limit} continue
    set farthest [expr {max($farthest, $distance / $dbu)}]
    set width [[$driver_inst getMaster] getWidth]
    $driver_inst setLocation [expr {round($cx - $width / 2.0)}] [expr {round($cy)}]
    $driver_inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "Clock leaves: %d leaf buffers moved to their sinks, the farthest from %.1f um away" $moved $farthest]
  return $moved
}

# Groups of equal count can still spread too far where the sinks bunch, so the split runs again on its own new leaves
set ::clock_split_count 0
for {set pass 0} {$pass < 4 && [split_wide_leaves $block $::env(CTS_LEAF_SPAN)] > 0} {incr pass} {}
pull_leaf_drivers $block $::env(CTS_LEAF_SPAN)

if {[info exists ::clock_trunk_middle_net]} {
  set latency $::env(PARTITION_CLOCK_LATENCY)
  set pads 0
  foreach tap $::clock_trunk_register_taps {
    set previous ""
    set register_pins [tap_registers $block $tap]
    # After the first delay buffer, as many more as fit whole in the gap at its measured delay go in together, and
    # then one at a time. Each estimate of the whole top takes half a minute, and with a tap for each kind of sink
    # one tap needed ten delay buffers.
    for {set step 0} {$step < 64} {incr step} {
      lassign [branch_arrivals $block $register_pins] partition_pins registers register_count
      if {$register_count == 0} {
        set loads {}
        foreach iterm [[[[$block findInst $tap] findITerm Y] getNet] getITerms] {
          lappend loads "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        }
        utl::error FLW 948 "Register tap $tap reaches no register; its net holds [join $loads {, }]."
      }
      set error [expr {$registers - ($partition_pins + $latency)}]
      puts [format "Clock balance: %s, partition pins %.1f ps + %.1f ps inside, registers' median %.1f ps over %d, off by %+.1f ps" \
        $tap $partition_pins $latency $registers $register_count $error]
      if {$error >= -$::env(CTS_PAD_TOLERANCE) || ($previous ne "" && $previous < 0 && $error >= 0)} {
        break
      }
      set count 1
      if {$previous ne "" && $step == 1 && $error > $previous} {
        set count [expr {max(1, int(floor(-$error / ($error - $previous))))}]
      }
      for {set added 0} {$added < $count} {incr added} {
        pad_branch $block $tap $pads
        incr pads
      }
      set previous $error
    }
  }
  puts "Clock balance: $pads delay buffers"
}
