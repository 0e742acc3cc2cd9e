# Abstract views of a placed block

set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set views $::env(VIEW_DIR)
file mkdir $views
puts "Writing the $corner view of $::env(DESIGN_NAME) from [file tail $source]"

# Load one corner only
# With several corners in one session, every view gets the slow clock-to-output, which hides hold at the top.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $source
if {$::env(VIEW_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Time with the block's own wires and tree
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::env(VIEW_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Clip the obstructions to the block's outline
# write_abstract_lef bloats each occupied layer to the bounding box of its shapes, and a pin that reaches past the
# outline takes the obstruction with it. Over the pins on the north edge, the detailed router then found no access
# point for the first pin of the macro (DRT-0073 on bist_cmd[0], seen at the top's global route).
proc clip_obstructions {lef} {
  set in [open $lef r]
  set text [read $in]
  close $in
  if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    utl::error FLW 931 "No SIZE in $lef."
  }
  set out {}
  set in_obs 0
  set clipped 0
  foreach line [split $text "\n"] {
    if {[regexp {^  OBS} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^  END} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s+RECT\s+)([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;$} $line -> lead x0 y0 x1 y1]} {
      set nx0 [expr {max($x0, 0.0)}]
      set ny0 [expr {max($y0, 0.0)}]
      set nx1 [expr {min($x1, $width)}]
      set ny1 [expr {min($y1, $height)}]
      if {$nx0 != $x0 || $ny0 != $y0 || $nx1 != $x1 || $ny1 != $y1} {
        incr clipped
      }
      set line [format "%s%.3f %.3f %.3f %.3f ;" $lead $nx0 $ny0 $nx1 $ny1]
    } elseif {$in_obs && [regexp {RECT} $line]} {
      utl::error FLW 932 "Unparsed obstruction line in $lef: $line"
    }
    lappend out $line
  }
  set f [open $lef w]
  puts -nonewline $f [join $out "\n"]
  close $f
  puts "Clipped $clipped obstruction rectangles to the outline of $width by $height um"
}

# Write the Liberty model, and the LEF once
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  clip_obstructions $views/$::env(DESIGN_NAME).lef
}
puts "Wrote $views/$::env(DESIGN_NAME)_$corner.lib"
