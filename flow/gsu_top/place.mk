# Top placement

# Pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/gsu_top/pins.tcl
# North and south edge pins stand on M7, which runs over the partitions. On M5 the stream pins over partitions 5 and
# 6, and the ring, TAP and scan pins under 1 and 2, had only the 1.08 um between the core and the die's edge to reach a
# channel, and global routing overflowed there (run t4).
export IO_PLACER_H = M4
export IO_PLACER_V = M7

# Placement
# Repeaters on long nets can land over a partition, up to 72 um from the nearest row, so legalization may move a cell up to 100 um.
export PLACE_DENSITY = 0.55
export LEGALIZE_REACH = 100
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(LEGALIZE_REACH) $(LEGALIZE_REACH)}

# Query distributor
# The distributor is held at the spine's north edge, under the middle of the stream pins' region (spine_region.tcl),
# ahead of the global placement without pins. Its 199 um2 of cells at 35% over 60 rows take a region about 35 um wide.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/gsu_top/spine_region.tcl
export DISTRIBUTOR_REGION_HEIGHT = 16.2
export DISTRIBUTOR_REGION_DENSITY = 0.35

# Scan chains
# The chains are stitched by location once global placement has placed every flop.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Repair margins
# Every repair from placement on aims below the limits. Sign-off read 1,292 slew misses at SS on t11 (run t11s), where
# the flow repaired with no margin and never against routed wires; the partition's 10% left none (run s5).
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
