# Top-level sources

gsu_top_RTL = $(addprefix $(PROJECT_DIR)/rtl/,gsu_pkg.sv gsu_top.sv read_fabric.sv \
  query_distributor.sv expansion_dedupe.sv result_merge.sv register_ring.sv jtag_tap.sv \
  mbist_controller.sv reset_sync.sv reset_fanout.sv cdc_sync.sv clock_gate.sv)
