# Scan chain stitching

set block [ord::get_db_block]
set design [$block getName]
if {$design ni {beam_partition gsu_top}} {
  error "scan_stitch: no chain plan for block $design"
}
puts "scan_stitch: stitching $design"

# List an instance's signal pins in one direction
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Find the pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tell whether a cell only repeats or inverts its one input
proc repeater {master} {
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Trace a pin back through buffers and clock gates to its input port
# An inverter on a clock would turn the lockup latch's open phase around, so it stops the stitch.
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "scan_stitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] traces to an unconnected pin"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan_stitch: net [$net getName] before [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[repeater $master] && ![string match INV* [$master getName]]} {
      set net [[lindex [signal_pins $inst INPUT] 0] getNet]
    } else {
      error "scan_stitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] comes from [$inst getName] ([$master getName])"
    }
  }
  error "scan_stitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is more than 64 cells from a port"
}

# Measure centers and Manhattan distances in database units
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Measure a path through points
proc path_length {points} {
  set total 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    incr total [distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
  }
  return $total
}

# Number a point along a Hilbert curve over a grid of 2^order squares
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Number a point along a Moore curve, the closed form of the Hilbert curve
# Its four quadrants are Hilbert curves that run up the left half and down the right half.
proc moore_index {order x y} {
  set half [expr {1 << ($order - 1)}]
  set quarter [expr {$half * $half}]
  if {$x < $half} {
    if {$y < $half} {
      return [hilbert_index [expr {$order - 1}] $y [expr {$half - 1 - $x}]]
    }
    return [expr {$quarter + [hilbert_index [expr {$order - 1}] [expr {$y - $half}] [expr {$half - 1 - $x}]]}]
  }
  if {$y >= $half} {
    return [expr {2 * $quarter + [hilbert_index [expr {$order - 1}] [expr {2 * $half - 1 - $y}] [expr {$x - $half}]]}]
  }
  return [expr {3 * $quarter + [hilbert_index [expr {$order - 1}] [expr {$half - 1 - $y}] [expr {$x - $half}]]}]
}

# Order flops into a short path from one point to another
# The flops are taken in Moore curve order as a closed tour, the tour is opened where the two end points join it most cheaply, and local moves then shorten it.
proc order_path {flops start end} {
  if {[llength $flops] < 2} {
    return $flops
  }

  # Key each flop by bearing and distance from the start
  # The curve then leaves the start and comes back to it, out along one side of the region and back along the other.
  lassign $start sx sy
  set cx [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1 0}]] / double([llength $flops])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1 1}]] / double([llength $flops])}]
  set facing [expr {atan2($cy - $sy, $cx - $sx)}]
  set angles {}
  set radii {}
  foreach flop $flops {
    lappend angles [bearing [lindex $flop 1] $start $facing]
    lappend radii [expr {hypot([lindex $flop 1 0] - $sx, [lindex $flop 1 1] - $sy)}]
  }
  set angle0 [tcl::mathfunc::min {*}$angles]
  set angle_span [expr {max([tcl::mathfunc::max {*}$angles] - $angle0, 1e-6)}]
  set radius_span [expr {max([tcl::mathfunc::max {*}$radii], 1.0)}]
  set keyed {}
  foreach flop $flops angle $angles radius $radii {
    set gx [expr {int(1023.0 * ($angle - $angle0) / $angle_span)}]
    set gy [expr {int(1023.0 * $radius / $radius_span)}]
    lappend keyed [list [moore_index 10 $gx $gy] $flop]
  }
  set tour [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

  # Open the tour at its cheapest edge, in the cheaper direction
  set count [llength $tour]
  set best ""
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $tour $i 1]
    set b [lindex $tour [expr {($i + 1) % $count}] 1]
    set kept [distance $a $b]
    set forward [expr {[distance $start $b] + [distance $a $end] - $kept}]
    set backward [expr {[distance $start $a] + [distance $b $end] - $kept}]
    if {$best eq "" || $forward < $best} {
      set best $forward
      set cut [list $i 1]
    }
    if {$backward < $best} {
      set best $backward
      set cut [list $i 0]
    }
  }
  lassign $cut i forward
  set tour [concat [lrange $tour [expr {$i + 1}] end] [lrange $tour 0 $i]]
  if {!$forward} {
    set tour [lreverse $tour]
  }

  # Improve the path between its fixed ends
  set xs [concat [lindex $start 0] [lmap flop $tour {lindex $flop 1 0}] [lindex $end 0]]
  set ys [concat [lindex $start 1] [lmap flop $tour {lindex $flop 1 1}] [lindex $end 1]]
  set order [improve_path $xs $ys]
  return [lmap node [lrange $order 1 end-1] {lindex $tour $node-1}]
}

# Shorten a path by 2-opt and Or-opt moves toward each point's nearest neighbours
# Points are list indices, and the first and last stay at the ends.
proc improve_path {xs ys} {
  set count [llength $xs]
  set last [expr {$count - 1}]

  # Bucket the points, and list each one's eight nearest neighbours
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set cell [expr {max(1, int(2 * sqrt(double($width) * $height / $count)))}]
  set buckets [dict create]
  for {set node 0} {$node < $count} {incr node} {
    dict lappend buckets "[expr {[lindex $xs $node] / $cell}],[expr {[lindex $ys $node] / $cell}]" $node
  }
  for {set node 0} {$node < $count} {incr node} {
    set x [lindex $xs $node]
    set y [lindex $ys $node]
    set bx [expr {$x / $cell}]
    set by [expr {$y / $cell}]
    for {set ring 1} {$ring <= 8} {incr ring} {
      set near {}
      for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
        for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
          if {[dict exists $buckets $i,$j]} {
            foreach other [dict get $buckets $i,$j] {
              if {$other != $node} {
                lappend near [list [expr {abs($x - [lindex $xs $other]) + abs($y - [lindex $ys $other])}] $other]
              }
            }
          }
        }
      }
      if {[llength $near] >= 16 || $ring == 8} break
    }
    set neighbours($node) [lmap item [lrange [lsort -integer -index 0 $near] 0 7] {lindex $item 1}]
  }

  # Start from the given order
  set tour {}
  set position {}
  for {set node 0} {$node < $count} {incr node} {
    lappend tour $node
    lappend position $node
    set queued($node) 1
  }
  set queue [lrange $tour 1 end-1]
  set moves 0
  while {[llength $queue] > 0 && $moves < 20 * $count} {
    set a [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set queued($a) 0
    set ax [lindex $xs $a]
    set ay [lindex $ys $a]
    set changed {}

    # Try the 2-opt moves that join a to a neighbour
    foreach c $neighbours($a) {
      set i [lindex $position $a]
      set j [lindex $position $c]
      set cx [lindex $xs $c]
      set cy [lindex $ys $c]
      set ac [expr {abs($ax - $cx) + abs($ay - $cy)}]
      if {$i < $last && $j < $last} {
        set b [lindex $tour $i+1]
        set d [lindex $tour $j+1]
        if {$c != $b && $d != $a} {
          set bx [lindex $xs $b]
          set by [lindex $ys $b]
          set dx [lindex $xs $d]
          set dy [lindex $ys $d]
          if {$ac + abs($bx - $dx) + abs($by - $dy) < abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)} {
            set range [expr {$j > $i ? [list [expr {$i + 1}] $j] : [list [expr {$j + 1}] $i]}]
            set changed [list $a $b $c $d]
          }
        }
      }
      if {$changed eq "" && $i > 0 && $j > 0} {
        set p [lindex $tour $i-1]
        set q [lindex $tour $j-1]
        if {$c != $p && $q != $a} {
          set px [lindex $xs $p]
          set py [lindex $ys $p]
          set qx [lindex $xs $q]
          set qy [lindex $ys $q]
          if {$ac + abs($px - $qx) + abs($py - $qy) < abs($px - $ax) + abs($py - $ay) + abs($qx - $cx) + abs($qy - $cy)} {
            set range [expr {$j > $i ? [list $i [expr {$j - 1}]] : [list $j [expr {$i - 1}]]}]
            set changed [list $a $p $c $q]
          }
        }
      }
      if {$changed ne ""} {
        lassign $range low high
        set tour [lreplace $tour $low $high {*}[lreverse [lrange $tour $low $high]]]
        for {set k $low} {$k <= $high} {incr k} {
          lset position [lindex $tour $k] $k
        }
        break
      }
    }

    # Or move a run of one to three points, starting at a, next to a neighbour
    if {$changed eq ""} {
      set i [lindex $position $a]
      for {set length 1} {$length <= 3 && $changed eq ""} {incr length} {
        if {$i + $length > $last} break
        set stop [expr {$i + $length - 1}]
        set prev [lindex $tour $i-1]
        set next [lindex $tour $stop+1]
        set final [lindex $tour $stop]
        set fx [lindex $xs $final]
        set fy [lindex $ys $final]
        set px [lindex $xs $prev]
        set py [lindex $ys $prev]
        set nx [lindex $xs $next]
        set ny [lindex $ys $next]
        set gain [expr {abs($px - $ax) + abs($py - $ay) + abs($fx - $nx) + abs($fy - $ny) - abs($px - $nx) - abs($py - $ny)}]
        if {$gain <= 0} continue
        foreach c [concat $neighbours($a) $neighbours($final)] {
          set j [lindex $position $c]
          if {$j >= $last || ($j >= $i - 1 && $j < $i + $length)} continue
          set e [lindex $tour $j+1]
          set cx [lindex $xs $c]
          set cy [lindex $ys $c]
          set ex [lindex $xs $e]
          set ey [lindex $ys $e]
          set ce [expr {abs($cx - $ex) + abs($cy - $ey)}]
          set forward [expr {abs($cx - $ax) + abs($cy - $ay) + abs($fx - $ex) + abs($fy - $ey) - $ce}]
          set backward [expr {abs($cx - $fx) + abs($cy - $fy) + abs($ax - $ex) + abs($ay - $ey) - $ce}]
          if {min($forward, $backward) < $gain} {
            set run [lrange $tour $i $stop]
            if {$backward < $forward} {
              set run [lreverse $run]
            }
            set tour [lreplace $tour $i $stop]
            set at [expr {$j < $i ? $j + 1 : $j - $length + 1}]
            set tour [linsert $tour $at {*}$run]
            set low [expr {min($i, $at)}]
            set high [expr {max($i, $at) + $length - 1}]
            for {set k $low} {$k <= $high} {incr k} {
              lset position [lindex $tour $k] $k
            }
            set changed [list $prev $next $c $e {*}$run]
            break
          }
        }
      }
    }

    # Look again at the points whose edges changed
    foreach node $changed {
      if {$node != 0 && $node != $last && !$queued($node)} {
        lappend queue $node
        set queued($node) 1
      }
    }
    if {$changed ne ""} {
      incr moves
    }
  }
  return $tour
}

# Measure a point's bearing from an anchor, zero in the facing direction
proc bearing {point anchor facing} {
  set angle [expr {atan2([lindex $point 1] - [lindex $anchor 1], [lindex $point 0] - [lindex $anchor 0]) - $facing}]
  set pi [expr {acos(-1)}]
  if {$angle > $pi} {
    set angle [expr {$angle - 2 * $pi}]
  } elseif {$angle <= -$pi} {
    set angle [expr {$angle + 2 * $pi}]
  }
  return $angle
}

# Take the constant off an output port
# Synthesis ties an unstitched scan_out to a tie cell, perhaps through buffers. Those cells go, and so do the nets that they leave empty.
proc untie_port {block name} {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    return
  }

  # Give the port a net of its own if the constant has other loads there
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      $bterm disconnect
      $bterm connect [odb::dbNet_create $block ${name}_scan]
      puts "scan_stitch:   cut $name from [$port_net getName]"
      return
    }
  }
  set net $port_net
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set constant [string match TIE* [$master getName]]
    if {!$constant && ![repeater $master]} {
      error "scan_stitch: $name is driven by [$inst getName] ([$master getName]), not by a constant"
    }
    set input "NULL"
    if {!$constant} {
      set input [[lindex [signal_pins $inst INPUT] 0] getNet]
    }
    puts "scan_stitch:   removed [$inst getName] ([$master getName]) from $name"
    odb::dbInst_destroy $inst
    if {$net ne $port_net} {
      odb::dbNet_destroy $net
    }

    # Stop at a net that still has loads
    if {$constant || $input eq "NULL" || [llength [$input getITerms]] > 1 || [llength [$input getBTerms]] > 0} {
      return
    }
    set net $input
  }
  error "scan_stitch: $name is driven through more than 8 cells"
}

# Tell whether a flop's SI comes from its own QN
# Timing-driven global placement keeps the buffers that it put on QN, and SI may sit behind them.
proc looped {flop} {
  set output [[$flop findITerm QN] getNet]
  set net [[$flop findITerm SI] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL" || $output eq "NULL"} {
      return 0
    }
    if {$net eq $output} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![repeater $master] || [string match INV* [$master getName]]} {
      return 0
    }
    set net [[lindex [signal_pins [$driver getInst] INPUT] 0] getNet]
  }
  return 0
}

# Take a flop's SI off its loop, with the buffers that fed only SI
proc free_scan_input {flop} {
  set output [[$flop findITerm QN] getNet]
  set pin [$flop findITerm SI]
  set net [$pin getNet]
  $pin disconnect
  while {$net ne $output && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set buffer [[net_driver $net] getInst]
    set input [[lindex [signal_pins $buffer INPUT] 0] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

# Find a port's net, or make one if synthesis left the port unconnected
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Place a cell at a point, on the row there
proc place_near {block inst point} {
  set master [$inst getMaster]
  set core [$block getCoreArea]
  lassign $point x y
  set x [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      set site [[$row getSite] getWidth]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus PLACED
      return
    }
  }
  error "scan_stitch: no row at [expr {double($y) / [$block getDefUnits]}] um for [$inst getName]"
}

# Add a lockup latch
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
if {$lockup_master eq "NULL"} {
  error "scan_stitch: the library has no DLLx1_ASAP7_75t_R"
}
proc add_lockup {block master name clock data output point} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
  [$latch findITerm D] connect $data
  [$latch findITerm Q] connect $output
  place_near $block $latch $point
  return $latch
}

# Drive each scan_out through a buffer of its own
# The port buffer that the flow adds before placement stands on the tied net, and goes with the tie cell. Without it,
# the port would meet the lockup latch or the last flop directly.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$port_buffer_master eq "NULL"} {
  error "scan_stitch: the library has no BUFx2_ASAP7_75t_R"
}
proc add_port_buffer {block master name data output point} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $data
  [$buffer findITerm Y] connect $output
  place_near $block $buffer $point
  return $buffer
}

# List the synchronizer instances
set sync_paths {}
foreach module_inst [$block getModInsts] {
  if {![regexp {^(cdc_sync|reset_sync)\M} [[$module_inst getMaster] getName]]} continue
  set names [list [$module_inst getName]]
  set parent [$module_inst getParent]
  while {[set upper [$parent getModInst]] ne "NULL"} {
    set names [linsert $names 0 [$upper getName]]
    set parent [$upper getParent]
  }
  lappend sync_paths [join $names /]
}
puts "scan_stitch: [llength $sync_paths] synchronizer instances"

# Find the scan flops and check that none is stitched yet
set flops {}
set domain_count [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match *lockup* $name]} {
    error "scan_stitch: $name exists already, so $design is stitched"
  }
  if {![string match SDFH* $master_name]} continue
  if {![looped $inst]} {
    error "scan_stitch: SI of $name is not looped to its own QN, so it is stitched already"
  }
  if {[source_port [$inst findITerm SE]] ne "scan_en"} {
    error "scan_stitch: SE of $name is not on scan_en"
  }
  if {[regexp {(^|/)u_tap/|(^|/)u_\w*sync/} $name]} {
    error "scan_stitch: $name is a TAP or synchronizer flop, which stay off the chains"
  }
  foreach path $sync_paths {
    if {[string first $path/ $name] == 0} {
      error "scan_stitch: $name is a stage of synchronizer $path, which stays off the chains"
    }
  }
  set domain [source_port [$inst findITerm CLK]]
  dict incr domain_count $domain
  lappend flops [list $inst [center [$inst getBBox]] $domain]
}
if {[llength $flops] < 16} {
  error "scan_stitch: $design has only [llength $flops] scan flops"
}
if {$design eq "beam_partition" && [dict keys $domain_count] ne "clk_core"} {
  error "scan_stitch: partition scan flops on [join [dict keys $domain_count] {, }], expected clk_core only"
}
puts "scan_stitch: [llength $flops] scan flops, [join [lmap {domain count} $domain_count {set domain "$count on $domain"}] {, }]"

# List scan flops whose data comes straight from another domain's flop
# The synchronizers' flops are refused above, since a chain must not end on a first stage. A direct crossing elsewhere is left to the clock-domain crossing check, and only listed here.
set crossings 0
foreach flop $flops {
  lassign $flop inst - domain
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} continue
  set driver [net_driver $data]
  if {$driver eq ""} continue
  set source [$driver getInst]
  if {![regexp {^(SDFH|DFFH|DFFL|DHL|DLL)} [[$source getMaster] getName]]} continue
  set source_domain [source_port [$source findITerm CLK]]
  if {$source_domain ne $domain} {
    if {$crossings < 10} {
      puts "scan_stitch:   [$inst getName] ($domain) samples [$source getName] ($source_domain)"
    }
    incr crossings
  }
}
puts "scan_stitch: $crossings scan flops sample another domain's flop directly"

# Sort the scan ports into the chains to stitch and the chains that the RTL threads through blocks
set indices {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    if {[$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
      error "scan_stitch: scan_in\[$index\] has no scan_out\[$index\]"
    }
    lappend indices $index
  }
}
set indices [lsort -integer $indices]
set free {}
set threaded {}
foreach index $indices {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend free $index
  } else {
    lappend threaded $index
  }
}
set expected [dict get {beam_partition {{0 1 2 3 4 5 6 7} {}} gsu_top {{8 9 10 11} {0 1 2 3 4 5 6 7}}} $design]
if {$free ne [lindex $expected 0] || $threaded ne [lindex $expected 1]} {
  error "scan_stitch: open chains {$free} and connected chains {$threaded}, expected {[lindex $expected 0]} and {[lindex $expected 1]}"
}

# Check the chains that the RTL threads through the partitions
# Each hop may pass port buffers. Chain k must enter at u_partition_1 and leave from u_partition_2.
foreach index $threaded {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set order {}
  for {set hop 0} {$hop < 64 && $net ne $out_net} {incr hop} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "scan_stitch: chain $index: net [$net getName] has [llength $loads] loads"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[[$load getMTerm] getName] ne "scan_in\[$index\]"} {
        error "scan_stitch: chain $index enters [$inst getName] at [[$load getMTerm] getName]"
      }
      lappend order [$inst getName]
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    } elseif {[repeater [$inst getMaster]] && ![string match INV* [[$inst getMaster] getName]]} {
      set net [[lindex [signal_pins $inst OUTPUT] 0] getNet]
    } else {
      error "scan_stitch: chain $index passes [$inst getName] ([[$inst getMaster] getName])"
    }
    if {$net eq "NULL"} {
      error "scan_stitch: chain $index is open after [lindex $order end]"
    }
  }
  if {$net ne $out_net || [lindex $order 0] ne "u_partition_1" || [lindex $order end] ne "u_partition_2" || [llength $order] != 8} {
    error "scan_stitch: chain $index threads [join $order {, }], expected eight partitions from u_partition_1 to u_partition_2"
  }
  puts "scan_stitch: chain $index threads [join $order { }]"
}

# Find where the chains start and end
set dbu [$block getDefUnits]
set chains [llength $free]
set pins {}
foreach index $free {
  lappend pins [center [[$block findBTerm "scan_in\[$index\]"] getBBox]] [center [[$block findBTerm "scan_out\[$index\]"] getBBox]]
}
set anchor [list [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}] \
  [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]]
set middle [center [$block getCoreArea]]
set facing [expr {atan2([lindex $middle 1] - [lindex $anchor 1], [lindex $middle 0] - [lindex $anchor 0])}]
puts [format "scan_stitch: %d chains to stitch from scan pins at %.2f %.2f um" $chains \
  [expr {double([lindex $anchor 0]) / $dbu}] [expr {double([lindex $anchor 1]) / $dbu}]]

# Plan how many flops of each domain every chain takes
# Chain lengths may differ by one flop. Where a domain boundary falls within 2% of the longest chain from a cut, the cut moves onto it, so that chain stays in one domain.
set total [llength $flops]
set domains [lsort [dict keys $domain_count]]
set best_plan ""
set orders [list $domains]
if {[llength $domains] == 2} {
  lappend orders [lreverse $domains]
} elseif {[llength $domains] > 2} {
  error "scan_stitch: scan flops in [llength $domains] clock domains ([join $domains {, }])"
}
foreach order $orders {
  set cuts {}
  for {set chain 1} {$chain < $chains} {incr chain} {
    lappend cuts [expr {($total * $chain) / $chains}]
  }
  set boundary 0
  foreach domain [lrange $order 0 end-1] {
    incr boundary [dict get $domain_count $domain]
    set nearest ""
    for {set k 0} {$k < [llength $cuts]} {incr k} {
      if {$nearest eq "" || abs([lindex $cuts $k] - $boundary) < abs([lindex $cuts $nearest] - $boundary)} {
        set nearest $k
      }
    }
    set trial [lreplace $cuts $nearest $nearest $boundary]
    set edges [concat 0 $trial $total]
    set lengths {}
    for {set k 0} {$k < $chains} {incr k} {
      lappend lengths [expr {[lindex $edges [expr {$k + 1}]] - [lindex $edges $k]}]
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    if {[tcl::mathfunc::min {*}$lengths] > 0 && $longest - [tcl::mathfunc::min {*}$lengths] <= int(0.02 * $longest)} {
      set cuts $trial
    }
  }

  # Count the domain changes that the plan leaves
  set changes 0
  set edges [concat 0 $cuts $total]
  set boundary 0
  foreach domain [lrange $order 0 end-1] {
    incr boundary [dict get $domain_count $domain]
    if {$boundary ni $edges} {
      incr changes
    }
  }
  if {$best_plan eq "" || $changes < [lindex $best_plan 0]} {
    set best_plan [list $changes $order $cuts]
  }
}
lassign $best_plan planned_changes order cuts
puts "scan_stitch: domains in the order [join $order {, }], $planned_changes domain changes planned"

# Split the flops into chains by domain, then by bearing from the scan pins
# The bearing runs the other way in the second domain, so a chain that takes the end of one and the start of the next stays on one side.
set sequence {}
set sweep -increasing
foreach domain $order {
  set members {}
  foreach flop $flops {
    if {[lindex $flop 2] eq $domain} {
      lappend members [list [bearing [lindex $flop 1] $anchor $facing] $flop]
    }
  }
  lappend sequence {*}[lmap item [lsort -real $sweep -index 0 $members] {lindex $item 1}]
  set sweep [expr {$sweep eq "-increasing" ? "-decreasing" : "-increasing"}]
}
set edges [concat 0 $cuts $total]
set groups {}
for {set k 0} {$k < $chains} {incr k} {
  lappend groups [lrange $sequence [lindex $edges $k] [expr {[lindex $edges [expr {$k + 1}]] - 1}]]
}

# Give each group to the chain whose pins lie on the same side
# The pins stand along one edge, so they are ordered along it, in the direction in which the bearing sweeps the groups.
set along [expr {abs([lindex $pins 0 0] - [lindex $pins end 0]) >= abs([lindex $pins 0 1] - [lindex $pins end 1]) ? 0 : 1}]
set first_group [tcl::mathop::+ {*}[lmap flop [lindex $groups 0] {lindex $flop 1 $along}]]
set first_group [expr {double($first_group) / [llength [lindex $groups 0]]}]
set last_group [tcl::mathop::+ {*}[lmap flop [lindex $groups end] {lindex $flop 1 $along}]]
set last_group [expr {double($last_group) / [llength [lindex $groups end]]}]
set keyed {}
foreach index $free {
  set a [center [[$block findBTerm "scan_in\[$index\]"] getBBox]]
  set b [center [[$block findBTerm "scan_out\[$index\]"] getBBox]]
  lappend keyed [list [expr {[lindex $a $along] + [lindex $b $along]}] $index]
}
set keyed [lsort -integer -index 0 $keyed]
if {$first_group > $last_group} {
  set keyed [lreverse $keyed]
}
set assignment [lmap item $keyed {lindex $item 1}]

# Order and stitch each chain
set summary {}
set total_length 0
set total_lockups 0
set total_changes 0
foreach index $assignment group $groups {
  set in_port "scan_in\[$index\]"
  set out_port "scan_out\[$index\]"
  set start [center [[$block findBTerm $in_port] getBBox]]
  set end [center [[$block findBTerm $out_port] getBBox]]

  # Split the group where its domain changes
  set segments {}
  foreach flop $group {
    if {[llength $segments] == 0 || [lindex $segments end 0 2] ne [lindex $flop 2]} {
      lappend segments [list $flop]
    } else {
      lset segments end end+1 $flop
    }
  }

  # Order each segment toward the next one, and the last toward scan_out
  set ordered {}
  set from $start
  for {set s 0} {$s < [llength $segments]} {incr s} {
    set segment [lindex $segments $s]
    if {$s + 1 < [llength $segments]} {
      set next [lindex $segments [expr {$s + 1}]]
      set to [list [expr {[tcl::mathop::+ {*}[lmap flop $next {lindex $flop 1 0}]] / [llength $next]}] \
        [expr {[tcl::mathop::+ {*}[lmap flop $next {lindex $flop 1 1}]] / [llength $next]}]]
    } else {
      set to $end
    }
    set path [order_path $segment $from $to]
    lappend ordered $path
    set from [lindex $path end 1]
  }

  # Connect scan_in to the first flop
  set net [port_net $block $in_port]
  set loads [llength [$net getITerms]]
  if {$loads > 0} {
    error "scan_stitch: $in_port already has $loads loads"
  }
  set points [list $start]
  set lockups {}
  set clocks {}
  for {set s 0} {$s < [llength $ordered]} {incr s} {
    set path [lindex $ordered $s]
    set domain [lindex $path 0 2]
    lappend clocks $domain

    # Connect each flop's SI to the previous output
    foreach flop $path {
      set inst [lindex $flop 0]
      free_scan_input $inst
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      lappend points [lindex $flop 1]
    }

    # Hold the last bit of a domain in a latch of the launching clock
    if {$s + 1 < [llength $ordered]} {
      set next [lindex $ordered [expr {$s + 1}] 0 1]
      set here [lindex $path end 1]
      set point [list [expr {([lindex $here 0] + [lindex $next 0]) / 2}] [expr {([lindex $here 1] + [lindex $next 1]) / 2}]]
      set name scan_lockup_${index}_[llength $lockups]
      set latch [add_lockup $block $lockup_master $name $domain $net [odb::dbNet_create $block ${name}_q] $point]
      lappend lockups $name
      lappend points [center [$latch getBBox]]
      set net [[$latch findITerm Q] getNet]
    }
  }

  # End a partition chain in a lockup latch by scan_out
  untie_port $block $out_port
  if {$design eq "beam_partition"} {
    set name scan_lockup_$index
    set latch [add_lockup $block $lockup_master $name clk_core $net [odb::dbNet_create $block ${name}_q] $end]
    lappend lockups $name
    lappend points [center [$latch getBBox]]
    set net [[$latch findITerm Q] getNet]
  } else {
    set out_bterm [$block findBTerm $out_port]
    set old [$out_bterm getNet]
    if {$old ne "NULL"} {
      $out_bterm disconnect
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $out_bterm connect [odb::dbNet_create $block scan_out_buffer_${index}_y]
  }
  add_port_buffer $block $port_buffer_master scan_out_buffer_$index $net [port_net $block $out_port] $end
  lappend points $end
  set wire [expr {double([path_length $points]) / $dbu}]
  set length [llength $group]
  set changes [expr {[llength $clocks] - 1}]
  puts [format "scan_stitch: chain %2d  %5d flops  %-17s lockups %d  wire %7.0f um" \
    $index $length [join $clocks ,] [llength $lockups] $wire]
  lappend summary $length
  set total_length [expr {$total_length + $wire}]
  incr total_lockups [llength $lockups]
  incr total_changes $changes
}

# Check the balance
set longest [tcl::mathfunc::max {*}$summary]
set shortest [tcl::mathfunc::min {*}$summary]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "scan_stitch: %d chains of %d to %d flops (%.2f%% below the longest), %d lockup latches, %d domain changes, %.0f um of scan wire" \
  $chains $shortest $longest $spread $total_lockups $total_changes $total_length]
if {$spread > 2.0} {
  error "scan_stitch: chains differ by more than 2% of the longest"
}

# Write the chain definitions
source [file join [file dirname [info script]] scan_chains.tcl]
