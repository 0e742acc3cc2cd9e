# Top clock tree preparation
# The shared preparation (clock wire estimate, SRAM pins, legalization reach), then the top's own trunk and H-tree.
source $::env(PROJECT_DIR)/flow/cts_prepare.tcl
source $::env(PROJECT_DIR)/flow/gsu_top/clock_trunk.tcl
