# Top clock balance against the global routes

# The tree stage balances the partition pins and the register taps in its own wire model (clock_balance.tcl), and
# the global routes then clock them differently: on t19's tree database the global route estimate put the four west
# partitions 40 to 44 ps after the four east ones (538.9 to 543.3 ps against 499.2 to 500.7 ps at SS), and the
# register taps of column 0 came 50 to 100 ps after its partitions, and hold repair faced 2,976 endpoints
# (-113.8 ps, -92.5 ns in all). Here, once the global route is made and its parasitics estimated, each partition
# pin and each register tap is brought to the partitions' latest flops (the latest pin plus the partitions' own
# insertion delay, PARTITION_CLOCK_LATENCY), or to the latest that a late tap can be brought back to, within
# CTS_PAD_TOLERANCE: an early branch gets buffers of CTS_PAD_BUFFER ahead of its own buffer (the pin buffer or the
# tap buffer), and a late tap gives back delay buffers that the tree stage put ahead of it, as many as it has. The
# target is fixed before the first change: a probe that chased the latest branch in each round took every branch
# up by 100 to 145 ps, and the maximum still rose with each round. On t20's tree database the taps of the port
# registers of column 0 came 84 ps after the partitions' latest flops with no delay buffer to give back, and hold
# stood at -118.7 ps before the repair with the partitions' latest as the target. The new nets are routed
# incrementally, and the parasitics estimated again, before the repair.

namespace eval route_balance {
  variable block [ord::get_db_block]
  variable count 0
}

proc route_balance::arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc route_balance::median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# The clock pins of the registers below a tap buffer, through buffers, inverters and clock gates
proc route_balance::tap_registers {tap} {
  variable block
  set pins {}
  set pending [list [[[$block findInst $tap] findITerm Y] getNet]]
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
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return $pins
}

# Put a delay buffer ahead of a buffer's input, where that buffer stands
proc route_balance::pad {target_name} {
  variable block
  variable count
  set master [[ord::get_db] findMaster $::env(CTS_PAD_BUFFER)]
  set target_inst [$block findInst $target_name]
  set target [$target_inst findITerm A]
  set input [$target getNet]
  set pad [odb::dbInst_create $block $master clkbuf_route_pad_$count]
  set output [odb::dbNet_create $block clknet_route_pad_$count]
  incr count
  $output setSigType CLOCK
  $target disconnect
  [$pad findITerm A] connect $input
  [$pad findITerm Y] connect $output
  $target connect $output
  lassign [$target_inst getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
}

# Count the tree stage's delay buffers in a row right ahead of a buffer's input
proc route_balance::pads_ahead {target_name} {
  variable block
  set count 0
  set inst [$block findInst $target_name]
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set pad [$driver getInst]
    if {![string match clkbuf_pad_* [$pad getName]] || [llength [$net getITerms]] != 2} break
    incr count
    set inst $pad
  }
  return $count
}

# Take out the tree stage's delay buffer right ahead of a buffer's input, if there is one
proc route_balance::unpad {target_name} {
  variable block
  set target [[$block findInst $target_name] findITerm A]
  set net [$target getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set pad [$driver getInst]
  if {![string match clkbuf_pad_* [$pad getName]] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    return 0
  }
  set input [[$pad findITerm A] getNet]
  $target disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $target connect $input
  return 1
}

# The branches: each partition pin's buffer, and each register tap, with the arrival that it is balanced by
proc route_balance::branches {} {
  variable block
  set latency $::env(PARTITION_CLOCK_LATENCY)
  set result {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "beam_partition"} {
      set buffer clkbuf_pin_$name
      if {[$block findInst $buffer] eq "NULL"} {
        utl::error FLW 971 "Partition $name has no pin buffer $buffer."
      }
      dict set result $buffer [list pin [expr {[arrival $name/clk_core] + $latency}] 1]
    } elseif {[regexp {^clkbuf_register_tap_[a-z0-9_]+$} $name]} {
      set pins [tap_registers $name]
      if {[llength $pins] == 0} {
        utl::error FLW 972 "Register tap $name reaches no register."
      }
      dict set result $name [list tap [median [lmap pin $pins {arrival $pin}]] [llength $pins]]
    }
  }
  return $result
}

proc route_balance::report {label branches} {
  set values [lmap {name entry} $branches {lindex $entry 1}]
  puts [format "route_balance: %s, %d branches from %.1f to %.1f ps (partition flops and tap medians, SS)" \
    $label [dict size $branches] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc route_balance::run {} {
  set tolerance $::env(CTS_PAD_TOLERANCE)
  set branches [branches]
  report "global route estimate" $branches
  # The target is the partitions' latest flops, or a tap's earliest arrival if that is later: the arrival that it
  # would have with all of its delay buffers taken out, at an assumed 16 ps each
  set target [tcl::mathfunc::max {*}[lmap {name entry} $branches {
    expr {[lindex $entry 0] eq "pin" ? [lindex $entry 1] : -1e9}
  }]]
  set bound "the partitions' latest flops"
  foreach {name entry} $branches {
    lassign $entry kind value
    if {$kind ne "tap"} continue
    set pads [pads_ahead $name]
    set earliest [expr {$value - 16.0 * $pads}]
    if {$earliest > $target} {
      set target $earliest
      set bound "the earliest that $name can come, with $pads delay buffers to give back"
    }
  }
  puts [format "route_balance: target %.1f ps, %s" $target $bound]
  set pad_delays {}
  set added 0
  set removed 0
  # The first round adds or takes out as many whole delay buffers as fit each gap at an assumed delay, and the
  # second measures what one buffer gave and does the same with what is left.
  for {set round 0} {$round < 2} {incr round} {
    set pad_delay [expr {[llength $pad_delays] > 0 ? [median $pad_delays] : 16.0}]
    set plan {}
    foreach {name entry} $branches {
      lassign $entry kind value
      set gap [expr {$target - $value}]
      if {abs($gap) <= $tolerance} continue
      if {$gap > 0} {
        set pads [expr {max(1, int(floor(($gap + $tolerance / 2.0) / $pad_delay)))}]
      } elseif {$kind eq "tap"} {
        set pads [expr {-max(1, int(floor((-$gap + $tolerance / 2.0) / $pad_delay)))}]
      } else {
        continue
      }
      dict set plan $name $pads
    }
    if {[dict size $plan] == 0} break
    global_route -start_incremental
    set changed {}
    dict for {name pads} $plan {
      set done 0
      if {$pads > 0} {
        for {} {$done < $pads} {incr done} {
          pad $name
        }
        incr added $done
      } else {
        while {$done > $pads && [unpad $name]} {
          incr done -1
        }
        incr removed [expr {-$done}]
      }
      set value [lindex [dict get $branches $name] 1]
      puts [format "route_balance: round %d, %s %s %.1f ps, %+.1f ps from the target, %+d delay buffers" \
        $round [lindex [dict get $branches $name] 0] $name $value [expr {$value - $target}] $done]
      if {$done != 0} {
        dict set changed $name $done
      }
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_balance_$round.rpt
    # The estimate from the global routes leaves the nets that these edits touched marked invalid, and the repair
    # that follows then stopped (EST-0104, inconsistent parasitics state, run t20); the placement estimate clears
    # the marks, and the global routes' estimate then replaces it.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    set before $branches
    set branches [branches]
    dict for {name done} $changed {
      set gained [expr {[lindex [dict get $branches $name] 1] - [lindex [dict get $before $name] 1]}]
      lappend pad_delays [expr {$gained / $done}]
    }
    report "after round $round ([dict size $changed] branches changed)" $branches
  }
  foreach {name entry} $branches {
    lassign $entry kind value
    if {abs($value - $target) > $tolerance} {
      puts [format "route_balance: %s %s stays %+.1f ps from the target" $kind $name [expr {$value - $target}]]
    }
  }
  puts "route_balance: $added delay buffers added, $removed taken out"
}

route_balance::run
