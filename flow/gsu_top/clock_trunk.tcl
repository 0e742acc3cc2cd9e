# Top clock trunk and H-tree

namespace eval clock_trunk {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
  variable step $::env(CTS_TRUNK_STEP)
  variable count 0
  variable nets {}
  variable taken {}
  # The well taps stand fixed in the rows, and a buffer put on one stopped the tree stage's placement check
  # (clkbuf_register_tap_north over a tap cell, DPL-0033, run t12), so the buffers step past them as past each other
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED LOCKED FIRM}} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Put a cell on the nearest row at a point; detailed placement legalizes it
proc clock_trunk::place {x y inst} {
  variable block
  variable dbu
  set master [$inst getMaster]
  set x_dbu [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
  set y_dbu [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x_dbu < [$box xMin] || $x_dbu + [$master getWidth] > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $y_dbu)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "No row under [$inst getName] at ($x, $y) um."
  }
  set row [lindex $best 1]
  set site [[$row getSite] getWidth]
  set x_dbu [expr {[[$row getBBox] xMin] + (($x_dbu - [[$row getBBox] xMin]) / $site) * $site}]
  set y_dbu [[$row getBBox] yMin]

  $inst setOrient [$row getOrient]
  $inst setLocation $x_dbu $y_dbu

  # Step east past the trunk's own buffers, with two free sites between
  variable taken
  set moved 1
  while {$moved} {
    set moved 0
    set box [$inst getBBox]
    foreach other $taken {
      lassign $other x0 y0 x1 y1
      if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 + 2 * $site && [$box xMax] + 2 * $site > $x0} {
        $inst setLocation [expr {$x1 + 2 * $site}] $y_dbu
        set moved 1
        break
      }
    }
  }
  $inst setPlacementStatus PLACED
}

# Create a buffer at a point, driven by a net, and return its output net
proc clock_trunk::buffer {name input x y} {
  variable block
  variable dbu
  variable master
  variable count
  variable nets
  variable taken
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  # Fix the trunk's buffers where they are put, so that legalization moves the cells around them instead
  place $x $y $inst
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setPlacementStatus FIRM
  incr count
  lappend nets $output
  return $output
}

# Run a net along a path of points with a repeater every step um, and a buffer at the path's end
# The repeaters are spread evenly, so that two paths of the same length have the same delay.
proc clock_trunk::run {prefix input points} {
  variable step
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set stages [expr {max(1, int(ceil($length / $step - 1e-6)))}]
  set pitch [expr {$length / $stages}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    # Find the point at stage * pitch along the path
    set target [expr {$stage * $pitch}]
    set travelled 0.0
    set point [lindex $points end]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$segment > 0 && $travelled + $segment >= $target - 1e-6} {
        set fraction [expr {($target - $travelled) / $segment}]
        set point [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        break
      }
      set travelled [expr {$travelled + $segment}]
    }
    set net [buffer ${prefix}_$stage $net {*}$point]
  }
  return [list $net $length $stages]
}

# Split a clock gate whose registers spread wide into one copy for each patch of registers
# A gate drives one tree from where it stands, and the fabric's and the distributor's gates reach registers up to
# 365 um apart, which put their registers 300 ps behind the ungated ones. Each copy takes the same enable and test
# enable, and stands at the middle of its patch, as does the original gate.
proc clock_trunk::split_gates {patch} {
  variable block
  variable dbu
  set copies 0
  set split 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set patches {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      dict lappend patches [list [expr {int($x / ($patch * $dbu))}] [expr {int($y / ($patch * $dbu))}]] $iterm
    }
    if {[dict size $patches] < 2} continue
    incr split

    # Keep the original gate on the largest patch
    set keys [lsort -command [list apply {{patches a b} {
      expr {[llength [dict get $patches $b]] - [llength [dict get $patches $a]]}
    }} $patches] [dict keys $patches]]
    set index 0
    foreach key [lrange $keys 1 end] {
      set copy [odb::dbInst_create $block $master [$inst getName]_copy_$index]
      set output [odb::dbNet_create $block [$gated getName]_copy_$index]
      $output setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $output
      set sum_x 0.0
      set sum_y 0.0
      set sinks [dict get $patches $key]
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $output
      }
      place [expr {$sum_x / [llength $sinks] / $dbu}] [expr {$sum_y / [llength $sinks] / $dbu}] $copy
      incr index
      incr copies
    }

    # Move the original gate to the middle of the patch that it keeps
    # Left where global placement put it, between all its registers, the gate was hung on the register tap nearest
    # to that place and then legalized beside its own patch, up to 220 um away: channel 3's first response stage
    # had its skid gate at x 222 um in placement, kept the patch at the west bay, and stood at x 25 um on tap 1's
    # tree (x 292 um) after the tree stage, behind a 116 ps slew, its registers 141 ps after the port registers' mean
    # and 73 ps short of hold at FF (t15's tree database).
    set sum_x 0.0
    set sum_y 0.0
    set kept [dict get $patches [lindex $keys 0]]
    foreach iterm $kept {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    place [expr {$sum_x / [llength $kept] / $dbu}] [expr {$sum_y / [llength $kept] / $dbu}] $inst
  }
  puts "clock_trunk: split $split clock gates into $copies more copies, one for each ${patch} um patch of registers"
}

# Find the clock gates of the registers that input ports feed
# Each tap is balanced by the median of all its registers, and the first response stages' clock gates each drive
# 265 registers, so their registers came at the deep end of column 0's tap for wide gates: 117 to 147 ps after the
# registers' mean clock arrival at FF, from which the HBM inputs' budgets count, where the port skew limit is 62.5 ps.
# The tree stage's hold repair then put 3,808 hold buffers beside the HBM pins, and the global route overflowed there
# (t16, t17). The registers that an input port reaches through at most eight cells (buffers, multiplexers) are
# found by a walk of the netlist, and the clock gates that drive them go on register taps of their own (port), which
# clock_balance.tcl balances by their own registers' median. Registers without a gate stay where they are.
proc clock_trunk::port_gates {patterns depth_limit} {
  variable block
  set gates [dict create]
  set pending {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [string match $pattern [$bterm getName]]} {
        lappend pending [list [$bterm getNet] 0]
      }
    }
  }
  if {[llength $pending] == 0} {
    utl::error FLW 969 "No input port matches CTS_PORT_INPUTS ($patterns)."
  }
  set seen [dict create]
  set registers 0
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]] || [$master isBlock]} continue
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        incr registers
        # Walk back from the register's clock pin through buffers to its clock gate, if it has one
        set clock_net [$clock_pin getNet]
        while {$clock_net ne "NULL"} {
          set driver [$clock_net getFirstOutput]
          if {$driver eq "NULL"} break
          set driver_inst [$driver getInst]
          set driver_master [[$driver_inst getMaster] getName]
          if {[string match ICG* $driver_master]} {
            dict incr gates [$driver_inst getName]
            break
          }
          if {![regexp {^(BUF|INV)} $driver_master]} break
          set clock_net [[$driver_inst findITerm A] getNet]
        }
        continue
      }
      if {$depth >= $depth_limit} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  puts "clock_trunk: input ports reach $registers register pins, behind [dict size $gates] clock gates (port taps)"
  return $gates
}

# Sort a tap's sinks by kind: registers and other cells (free), clock gates whose registers fit one cluster of the
# tree builder (gate), wider clock gates (wide), and the clock gates of input ports' registers (port), in that order,
# leaving out kinds without sinks
proc clock_trunk::sink_kinds {iterms} {
  variable ports
  set kinds [dict create free {} gate {} wide {} port {}]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      dict lappend kinds free $iterm
      continue
    }
    if {[dict exists $ports [$inst getName]]} {
      dict lappend kinds port $iterm
      continue
    }
    set registers 0
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_master [[[$load getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $load_master]} {
          lappend pending [[[$load getInst] findITerm Y] getNet]
        } else {
          incr registers
        }
      }
    }
    if {$registers > $::env(CTS_CLUSTER_SIZE)} {
      dict lappend kinds wide $iterm
    } else {
      dict lappend kinds gate $iterm
    }
  }
  return [dict filter $kinds script {kind kind_sinks} {expr {[llength $kind_sinks] > 0}}]
}

namespace eval clock_trunk {
  set core [$block getCoreArea]
  set port [$block findBTerm clk_core]
  set root_net [$port getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

  # Find the partitions' clock pins, and the spine between the two rows
  set columns {}
  set south_top -1e9
  set north_bottom 1e9
  set partition_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "beam_partition"} continue
    set iterm [$inst findITerm clk_core]
    if {[$iterm getNet] ne $root_net} {
      utl::error FLW 942 "[$inst getName]/clk_core is not on the clk_core port's net."
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend columns [format %.3f $x] [list $iterm $y]
    lappend partition_pins $iterm
    set inst_box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set south_top [expr {max($south_top, [$inst_box yMax] / double($dbu))}]
    } else {
      set north_bottom [expr {min($north_bottom, [$inst_box yMin] / double($dbu))}]
    }
  }
  set column_xs [lsort -real [dict keys $columns]]
  if {[llength $column_xs] != 4 || [llength $partition_pins] != 8} {
    utl::error FLW 943 "Found [llength $partition_pins] partition clock pins in [llength $column_xs] columns, not 8 in 4."
  }
  set spine_y [expr {($south_top + $north_bottom) / 2.0}]
  set middle_x [expr {([lindex $column_xs 0] + [lindex $column_xs 3]) / 2.0}]
  set west_x [expr {([lindex $column_xs 0] + [lindex $column_xs 1]) / 2.0}]
  set east_x [expr {([lindex $column_xs 2] + [lindex $column_xs 3]) / 2.0}]
  puts [format "clock_trunk: spine centre line at y = %.2f um, midpoint x = %.2f um, columns at %s um" \
    $spine_y $middle_x [join $column_xs {, }]]

  split_gates $::env(CTS_GATE_PATCH)
  variable ports [port_gates $::env(CTS_PORT_INPUTS) $::env(CTS_PORT_DEPTH)]

  # Take every sink off the port's net
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $partition_pins $iterm] < 0} {
      lappend sinks $iterm
    }
  }
  foreach iterm [concat $sinks $partition_pins] {
    $iterm disconnect
  }

  # Run the trunk from the pin through the west bay to the spine's midpoint
  # It goes east into the bay, north into the spine, and east along a line CTS_TRUNK_OFFSET um south of the spine's
  # centre line, which the H-tree takes. On the centre line itself the trunk and the H-tree's west half shared one
  # stretch of the spine, and the west half's wires took 89 ps over 156 um where the east half's took 41 ps over
  # 153 um, so that the four west partitions were clocked 85 ps after the four east ones (run t9, routed).
  set entry_x [expr {[$core xMin] / double($dbu) + 1.0}]
  set trunk_y [expr {$spine_y - $::env(CTS_TRUNK_OFFSET)}]
  set net [buffer clkbuf_root $root_net $entry_x $pin_y]
  lassign [run clkbuf_trunk $net [list [list $entry_x $pin_y] [list $entry_x $trunk_y] [list $middle_x $trunk_y]]] \
    net trunk_length trunk_stages
  puts [format "clock_trunk: trunk of %.0f um with %d buffers" $trunk_length $trunk_stages]
  set middle_net $net

  # Build the H-tree to the partition pins
  # Each edge has the same length on both sides, so the eight pins see the same delay. A column buffer on the spine's
  # centre line drives the partitions south and north of it, 30 um away.
  # Each half of the H-tree and the two strip feeds get a root buffer of their own at the midpoint, all driven by
  # the trunk's last net, so that every long wire of the tree is a net with one load. With one root for both halves
  # and the strip feeds, the root's net carried about 660 um of wire, the clock net repair split it unevenly (a
  # BUFx16f that drove the west half and both strip feeds, a BUFx6f for the east half), and the west partitions were
  # clocked 21 to 26 ps late in the placement estimate of t9 and t10 and 60 to 85 ps late routed.
  set column_nets {}
  set pin_nets {}
  foreach half_x [list $west_x $east_x] side {west east} {
    set h_net [buffer clkbuf_h_root_$side $middle_net $middle_x $spine_y]
    lassign [run clkbuf_h_$side $h_net [list [list $middle_x $spine_y] [list $half_x $spine_y]]] half_net length stages
    puts [format "clock_trunk: %s half, %.1f um, %d buffers" $side $length $stages]
    foreach column_x $column_xs {
      if {($side eq "west") != ($column_x < $middle_x)} continue
      set index [lsearch -exact $column_xs $column_x]
      lassign [run clkbuf_h_column_$index $half_net [list [list $half_x $spine_y] [list $column_x $spine_y]]] \
        column_net length stages
      puts [format "clock_trunk: column %d at x = %.2f um, %.1f um, %d buffers" $index $column_x $length $stages]
      # Each partition pin gets a buffer of its own beside it, so that the column net drives buffers only. The global
      # router gives the clock layers only to clock nets that clock no cell directly, and a partition pin counts as
      # one: the column nets, driving the pins themselves, were routed from M2 to M5 (t18).
      foreach entry [dict get $columns $column_x] {
        lassign $entry iterm pin_y
        set toward [expr {$pin_y > $spine_y ? -1.0 : 1.0}]
        set pin_net [buffer clkbuf_pin_[[$iterm getInst] getName] $column_net $column_x \
          [expr {$pin_y + $toward * $::env(CTS_PIN_BUFFER_OFFSET)}]]
        lappend pin_nets $pin_net
        $iterm connect $pin_net
      }
      dict set column_nets $index $column_net
    }
  }

  # Hang every other sink on a register tap beside the nearest column buffer, one tap for each kind of sink
  # The sinks of the west bay that are not nearer a strip's tap go with column 0. The tree builder builds a local tree below each tap, and cts_finish.tcl
  # then delays each tap, so that the top's registers are clocked at the partitions' depth.
  # On one shared tap the tree builder put the clock gates at the registers' depth, so that gated registers came a
  # gate and its tree late (839 ps against 647 ps for ungated ones on tap 1 of t11). Each kind now has its own tap.
  set bounds {}
  for {set index 0} {$index < 3} {incr index} {
    lappend bounds [expr {([lindex $column_xs $index] + [lindex $column_xs [expr {$index + 1}]]) / 2.0}]
  }
  set tap_nets {}
  set ::clock_trunk_register_taps {}
  # Give the registers in the pin strips register taps of their own
  # About 260 registers stand in the north strip beside the stream pins and 650 in the south strip, some 175 um from
  # the spine. On the spine's taps they hung on leaves that crossed the partitions' rows (one leaf ran 160 um north
  # to the distributor's clock gate, run t8), so they were clocked later than the mean arrival that the port budgets
  # count from. Each strip gets taps at the middle of its registers, fed from the H-tree's root through the middle
  # channel with the trunk's repeater step, and clock_balance.tcl delays them to the partitions' depth like the others.
  set strip_north -1e9
  set strip_south 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "beam_partition"} continue
    set inst_box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set strip_south [expr {min($strip_south, [$inst_box yMin] / double($dbu))}]
    } else {
      set strip_north [expr {max($strip_north, [$inst_box yMax] / double($dbu))}]
    }
  }
  set strip_sinks [dict create north {} south {}]
  set spine_sinks {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {$y / double($dbu) > $strip_north} {
      dict lappend strip_sinks north $iterm
    } elseif {$y / double($dbu) < $strip_south} {
      dict lappend strip_sinks south $iterm
    } else {
      lappend spine_sinks $iterm
    }
  }
  set strip_taps {}
  foreach side {north south} {
    set side_sinks [dict get $strip_sinks $side]
    if {[llength $side_sinks] == 0} continue
    set xs [lsort -real [lmap iterm $side_sinks {lindex [$iterm getAvgXY] 1}]]
    set tap_x [expr {[lindex $xs [expr {[llength $xs] / 2}]] / double($dbu)}]
    if {$side eq "north"} {
      set strip_y [expr {($strip_north + [$core yMax] / double($dbu)) / 2.0}]
    } else {
      set strip_y [expr {($strip_south + [$core yMin] / double($dbu)) / 2.0}]
    }
    dict set strip_taps $side [list $tap_x $strip_y]
  }

  # Hang each other sink on the nearer of its column's tap and a strip's tap
  # The west bay and the channels between the partitions run the whole height of the rows, and their sinks had all
  # gone to the spine's taps. The ring's holding clock gate stood in the bay at (27, 10) um, at the foot of the
  # south row, and hung on column 0's tap for wide gates at (133, 180) um: the tree builder put a repeater on the
  # 170 um leaf, which the global route estimate clocked 253 ps later than the balance's wire model, and the ring's
  # counter and holding registers missed hold by up to 114 ps there (probe of t19's tree database). A sink goes to a
  # strip's tap where that tap is nearer (Manhattan distance) than its column's tap on the spine.
  set kept {}
  set moved 0
  foreach iterm $spine_sinks {
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set nearest [tcl::mathfunc::min {*}[lmap column_x $column_xs {expr {abs($x - $column_x) + abs($y - $spine_y)}}]]
    set side ""
    dict for {strip_side point} $strip_taps {
      lassign $point tap_x strip_y
      set distance [expr {abs($x - $tap_x) + abs($y - $strip_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set side $strip_side
      }
    }
    if {$side eq ""} {
      lappend kept $iterm
    } else {
      dict lappend strip_sinks $side $iterm
      incr moved
    }
  }
  set spine_sinks $kept
  puts "clock_trunk: $moved sinks outside the strips are nearer a strip's tap than their column's, and go there"

  set strip_counts {}
  foreach side {north south} {
    set side_sinks [dict get $strip_sinks $side]
    lappend strip_counts "[llength $side_sinks] $side"
    if {[llength $side_sinks] == 0} continue
    lassign [dict get $strip_taps $side] tap_x strip_y
    set strip_root [buffer clkbuf_strip_root_$side $middle_net $middle_x $spine_y]
    lassign [run clkbuf_strip_$side $strip_root [list [list $middle_x $spine_y] [list $middle_x $strip_y] [list $tap_x $strip_y]]] \
      strip_net length stages
    set kinds [sink_kinds $side_sinks]
    dict for {kind kind_sinks} $kinds {
      set tap_name clkbuf_register_tap_$side[dict get {free "" gate _gate wide _wide port _port} $kind]
      set tap_net [buffer $tap_name $strip_net $tap_x $strip_y]
      lappend tap_nets $tap_net
      lappend ::clock_trunk_register_taps $tap_name
      foreach iterm $kind_sinks {
        $iterm connect $tap_net
      }
    }
    puts [format "clock_trunk: %s strip taps at (%.1f, %.1f) um for %d sinks (%s), fed over %.0f um with %d buffers" \
      $side $tap_x $strip_y [llength $side_sinks] [join [dict map {kind kind_sinks} $kinds {llength $kind_sinks}] " "] \
      $length $stages]
  }

  set regions {}
  foreach iterm $spine_sinks {
    lassign [$iterm getAvgXY] found x y
    set region 0
    foreach bound $bounds {
      if {$x / double($dbu) > $bound} {
        incr region
      }
    }
    dict lappend regions $region $iterm
  }
  # Every tap, the port registers' too, stands beside its column's buffer
  # Fed from the trunk beside them in the west bay instead (t21), the port registers' taps parted from the other
  # registers' clock paths some 260 ps earlier, and the hold repair at global route started from -163.9 ps and
  # -136.9 ns of total hold slack (3,480 endpoints, the worst from the first response stages into the second),
  # against -85.1 ps and -61.6 ns in t20, and the tree stage needed 4,471 hold buffers against 2,586.
  set counts {}
  for {set index 0} {$index < 4} {incr index} {
    if {![dict exists $regions $index]} continue
    set kinds [sink_kinds [dict get $regions $index]]
    dict for {kind kind_sinks} $kinds {
      set tap_name clkbuf_register_tap_$index[dict get {free "" gate _gate wide _wide port _port} $kind]
      set tap_net [buffer $tap_name [dict get $column_nets $index] [lindex $column_xs $index] $spine_y]
      lappend tap_nets $tap_net
      lappend ::clock_trunk_register_taps $tap_name
      foreach iterm $kind_sinks {
        $iterm connect $tap_net
      }
      lappend counts "[llength $kind_sinks] on $tap_name"
    }
  }
  puts "clock_trunk: [join $counts {, }], [join $strip_counts { and }] on the strip taps, $count buffers in the trunk and H-tree"

  # Route the trunk and H-tree at double spacing, and at double width but on M5
  # cts_finish.tcl later gives every net that drives only tree buffers its own rule of the same widths. At double
  # width on M5, two of these nets broke M5's rectangles-only rule where a wide wire meets a via, and the router did
  # not mend it in 64 iterations (6 of the 8 markers of run t7).
  create_ndr -name clock_spine -spacing {M2:M7 *2} -width {M2:M4 *2 M6:M7 *2}
  foreach n $nets {
    if {[lsearch -exact $tap_nets $n] < 0 && [lsearch -exact $pin_nets $n] < 0} {
      assign_ndr -ndr clock_spine -net [$n getName]
    }
  }

  # Point the tree builder at the register tap, the clock gates below it and the other clocks
  # Given the whole clock, it would buffer the trunk again. Inverters' outputs are left out, because the flow clones
  # clock inverters beside their loads before the tree is built, and the nets that it replaces are gone.
  proc gated_nets {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
          set output [[$inst findITerm GCLK] getNet]
          if {$output ne "NULL"} {
            lappend found $output
            lappend pending $output
          }
        } elseif {[regexp {^(BUF|INV)} $master_name]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    return $found
  }
  set tree_nets {}
  foreach tap_net $tap_nets {
    lappend tree_nets $tap_net {*}[gated_nets $tap_net]
  }
  foreach other {clk_ring tck} {
    set other_net [[$block findBTerm $other] getNet]
    lappend tree_nets $other_net {*}[gated_nets $other_net]
  }
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUFFER) \
    -clk_nets [join [lmap n $tree_nets {$n getName}] " "]]
  puts "clock_trunk: the tree builder works on [llength $tree_nets] nets"

  # Names for cts_finish.tcl
  set ::clock_trunk_middle_net [$middle_net getName]
  note_gate_clock_nets
}
