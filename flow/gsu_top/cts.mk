# Top clock tree

# Tree and repair
# clock_trunk.tcl builds the trunk from the southwest pin through the west bay to the spine's midpoint, an H-tree
# from there to the eight partition clock pins, and a register tap beside each of the four column buffers, below
# which the tree builder builds the local tree of the top's registers nearest to it. The stock tree builder, given the whole clock, clocked the partition pins at 462 to
# 542 ps and the top's registers from 390 to 917 ps (run t3).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# Clock gates take the tree buffers' flavour and a drive of four (cts_prepare.tcl)
export CTS_GATE_CELL = ICGx4_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 30
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/gsu_top/clock_prepare.tcl

# Trunk and H-tree repeaters
# A buffer takes about 33 ps at SS whatever it drives, so the trunk has few long stages: one BUFx24 every 160 um at
# most. With one BUFx12 every 90 um, the partition pins were reached 492 ps after the port (estimated on M5).
export CTS_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_TRUNK_STEP = 160
# The trunk runs along the spine 15 um south of its centre line (the spine is 60.48 um tall), apart from the H-tree.
export CTS_TRUNK_OFFSET = 15

# Partition pin buffers
# Each partition clock pin has a buffer of its own this many um from the pin, towards the spine's centre line.
export CTS_PIN_BUFFER_OFFSET = 3

# Clock gate copies
# A clock gate whose registers spread over more than one 50 um patch gets a copy in each further patch.
export CTS_GATE_PATCH = 50

# Port registers' clock gates
# The clock gates of the registers that these inputs reach through at most CTS_PORT_DEPTH cells get register taps of
# their own (clock_trunk.tcl), balanced by their own registers: the HBM read channels' first response stages and the
# query stream's beat register.
export CTS_PORT_INPUTS = hbm*_rdata* hbm*_rid* hbm*_rresp* hbm*_rlast hbm*_rvalid hbm*_arready query_t* result_tready
export CTS_PORT_DEPTH = 8

# Balance between the top's registers and the partitions' flops
# The partition's own insertion delay is its sign-off mean clock arrival at SS: 0.2287 ns on p7 (run p7s). t12 was
# balanced to 239.4 ps, estimated from a probe of all p7's registers before p7s. Delay buffers of SLVT, like the
# tree's, scale with it across corners.
export PARTITION_CLOCK_LATENCY = 228.7
export CTS_PAD_BUFFER = BUFx2_ASAP7_75t_SL
export CTS_PAD_TOLERANCE = 6
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_finish.tcl
export CTS_BALANCE_TCL = $(PROJECT_DIR)/flow/gsu_top/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC_FILE = $(SDC_FILE)

# Trunk rule
# Every clock net above the leaves is routed at double width and double spacing.
export CTS_TRUNK_NDR = 1

# Repair margins
# With the trunk, the H-tree and the register taps balanced, hold is repaired with 10 ps to spare, as in the
# partition. The stock tree's 527 ps of skew had stopped hold repair at the buffer limit (RSZ-0060, run t3).
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# Leaf span
# A leaf net whose sinks spread over more than this many um (half perimeter) is split among buffers of its driver's
# cell (clock_balance.tcl); the south strip's leaves had reached 149 um and 111.8 ps of clock slew at TT (run t11s).
export CTS_LEAF_SPAN = 60
