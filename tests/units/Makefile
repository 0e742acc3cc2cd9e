# Unit benches

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
UNITS := $(PROJECT_DIR)/tests/units
RTL_DIR ?= $(PROJECT_DIR)/rtl
WORK ?= $(PROJECT_DIR)/build/units
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
RUN = bash $(UNITS)/run_unit.sh

export JOBS ?= 2
export COMPILE_TIMEOUT ?= 600
export RUN_TIMEOUT ?= 60

.PHONY: all expansion-dedupe register-ring

all: expansion-dedupe register-ring

# Write the kit's cell models, for the clock gates
$(WORK)/cells_%.v:
	mkdir -p $(WORK)
	timeout 300 $(PYTHON) $(PROJECT_DIR)/scripts/chain_flush/cell_models.py --platform $(FLOW_HOME)/platforms/asap7 \
	  $(if $(filter icarus,$*),--xprop) --output $@

# Pipelined claims in four-state simulation
DEDUPE_RTL ?= $(addprefix $(RTL_DIR)/,gsu_pkg.sv clock_gate.sv expansion_dedupe.sv)

expansion-dedupe: $(WORK)/cells_icarus.v
	$(RUN) icarus expansion_dedupe expansion_dedupe_tb "EXPANSION DEDUPE PASS" $(WORK)/expansion_dedupe \
	  $< $(DEDUPE_RTL) $(UNITS)/expansion_dedupe_tb.sv

# Counter snapshot across core resets
# Run this bench in Verilator, because Icarus cannot elaborate the counters' variable part-selects.
RING_RTL ?= $(addprefix $(RTL_DIR)/,gsu_pkg.sv cdc_sync.sv clock_gate.sv register_ring.sv)

register-ring: $(WORK)/cells_verilator.v
	SEEDS="1 2 3 4 5 6 7 8" $(RUN) verilator register_ring register_ring_tb "REGISTER RING PASS" $(WORK)/register_ring \
	  $< $(RING_RTL) $(UNITS)/register_ring_tb.sv
