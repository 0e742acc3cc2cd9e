# Checks on bad inputs

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
WORK := $(PROJECT_DIR)/build/checks/bad
PARTITION_DB ?= $(PROJECT_DIR)/build/beam_partition/placed.odb
ODB_PYTHON = openroad -python -no_splash -exit

include $(PROJECT_DIR)/tests/checks/gatesim.mk $(PROJECT_DIR)/tests/checks/final.mk

.PHONY: all floorplan-flipped-sram four-state-undriven placed-log-faults

all: floorplan-flipped-sram four-state-undriven

# Turn visited way 0 to R0, so its pins face the die edge
floorplan-flipped-sram:
	mkdir -p $(WORK)
	$(ODB_PYTHON) $(PROJECT_DIR)/tests/checks/flip_sram.py $(PARTITION_DB) $(WORK)/flipped_way0.odb u_visited/u_way0/u_macro R0
	$(ODB_PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py $(WORK)/flipped_way0.odb \
	  $(PROJECT_DIR)/flow/beam_partition/config.mk > $(WORK)/flipped_way0.log 2>&1; \
	  status=$$?; cat $(WORK)/flipped_way0.log; test $$status -ne 0
	grep -q '^FAIL  way0 ' $(WORK)/flipped_way0.log
	@echo "floorplan check failed on the flipped SRAM, as it must"

# Leave tms floating, so the TAP state and tdo go unknown
four-state-undriven:
	mkdir -p $(WORK)/four_state
	WORK=$(WORK)/four_state $(PROJECT_DIR)/scripts/four_state/run.sh -DUNDRIVEN_TMS > $(WORK)/four_state.log 2>&1; \
	  status=$$?; cat $(WORK)/four_state.log; test $$status -ne 0
	grep -q 'FAIL tdo is unknown' $(WORK)/four_state.log
	@echo "four-state check failed on the floating tms, as it must"

# Add a constraint that matches nothing and unconstrained data and scan pins to a clean log
PLACED_LOG ?= $(PROJECT_DIR)/build/beam_partition/logs/asap7/beam_partition/base/check_placed.log
placed-log-faults:
	mkdir -p $(WORK)
	sed -e "s|^check_placed: check_setup.*|&\n[WARNING STA-0366] port 'query_valid_typo' not found.\nWarning: There are 2 unconstrained endpoints.\n  u_beam/entry_q_reg/D\n  u_visited/merge_match_q_reg/SI|" \
	  $(PLACED_LOG) > $(WORK)/check_placed_bad.log
	! python3 $(PROJECT_DIR)/flow/check_placed_log.py $(WORK)/check_placed_bad.log > $(WORK)/check_placed_bad.out
	cat $(WORK)/check_placed_bad.out
	grep -q "not found" $(WORK)/check_placed_bad.out
	grep -q "unconstrained endpoint u_beam/entry_q_reg/D" $(WORK)/check_placed_bad.out
	grep -q "unconstrained endpoint u_visited/merge_match_q_reg/SI" $(WORK)/check_placed_bad.out
	@echo "placed-design log check failed on the planted faults, as it must"

# Give the top's ECO a marker report with a line that the router never writes; it must stop before loading anything
.PHONY: eco-markers-bad-input
eco-markers-bad-input:
	mkdir -p $(WORK)/eco
	printf 'violation type: Short\n\tsrcs: net:a net:VDD\n\tbbox = (1.0000, 2.0000) - (1.5000, 2.5000) on Layer M6\ncongestion information: 3\n' \
	  > $(WORK)/eco/markers.rpt
	cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile gsu_top-eco-markers \
	  ECO_CHECK_MARKERS=$(WORK)/eco/markers.rpt ECO_CHECK_WORK=$(WORK)/eco/work > $(WORK)/eco/eco.log 2>&1; \
	  status=$$?; tail -n 3 $(WORK)/eco/eco.log; test $$status -ne 0
	grep -q 'FLW-0952.*congestion information' $(WORK)/eco/eco.log
	@echo "the ECO stopped on the unparsed marker line, as it must"
