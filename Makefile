# showerhead-GSU

.DEFAULT_GOAL := all
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CASES := ordered1 ordered8 pipelined workload edge collide epoch

include flow/Makefile.inc

.PHONY: all place views model cases cases-check bench mutants early floorplan-check check-faults four-state chain-flush gate-bist final-checks ci

# Build both levels through placement
all: gsu_top-place

place: beam_partition-place gsu_top-place

views: beam_partition-abstract

# Protocol models (outside CI)
MODEL_DIR := build/model
define murphi
	mkdir -p $(MODEL_DIR)
	rumur --threads 2 --output $(MODEL_DIR)/$(1).c $(2)
	gcc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	timeout 300 $(MODEL_DIR)/$(1)
endef

model:
	$(call murphi,read_fabric,model/read_fabric.m)
	mkdir -p $(MODEL_DIR)
	sed 's/BEATS: 2;/BEATS: 4;/; s/SECOND_PARTITION: true;/SECOND_PARTITION: false;/' model/read_fabric.m > $(MODEL_DIR)/read_fabric_skid.m
	$(call murphi,read_fabric_skid,$(MODEL_DIR)/read_fabric_skid.m)
	$(call murphi,visited_pipeline,model/visited_pipeline.m)

# Bench inputs, and the reference model against them
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gsu_model.py $(addprefix tests/cases/,$(CASES))

# Testbench on RTL, through sign-off
bench:
	$(SIGNOFF) run signoff/gsu_top.toml --only lock,design,bench --out build/signoff/bench_gsu_top
	$(SIGNOFF) run signoff/beam_partition.toml --only lock,design,bench --out build/signoff/bench_beam_partition

mutants:
	$(SIGNOFF) run signoff/gsu_top.toml --only mutants --out build/signoff/mutants_gsu_top

# Constraints and taps before routing
early: beam_partition-place gsu_top-synth
	$(SIGNOFF) run signoff/beam_partition.toml --early build/beam_partition/placed.odb
	$(SIGNOFF) run signoff/gsu_top.toml --early build/gsu_top/synth.v

# Floorplan and scan targets of the placed partition and the top's floorplan
CHECK_FLOORPLAN = openroad -python -no_splash -exit scripts/check_floorplan.py
floorplan-check: beam_partition-place gsu_top-floorplan
	$(CHECK_FLOORPLAN) build/beam_partition/placed.odb flow/beam_partition/config.mk
	$(CHECK_FLOORPLAN) build/gsu_top/results/asap7/gsu_top/base/2_floorplan.odb flow/gsu_top/config.mk

# Unit benches of the dedupe and the counter snapshot
.PHONY: units
units:
	$(MAKE) -C tests/units all

# The project's own checks, each on an input that it must reject
check-faults: beam_partition-place
	$(MAKE) -C tests/checks floorplan-flipped-sram

four-state:
	bash scripts/four_state/run.sh gsu_top
	bash scripts/four_state/run.sh beam_partition

# Gate-level simulations of the final netlists
chain-flush: beam_partition-final gsu_top-final
	bash scripts/chain_flush/run.sh beam_partition
	bash scripts/chain_flush/run.sh gsu_top

gate-bist: beam_partition-final gsu_top-final
	bash scripts/gate_bist/run.sh

# Flat timing, clock tree and final design checks across both levels
final-checks: beam_partition-final gsu_top-final
	$(MAKE) -C tests/checks flat-timing-check clock-tree-check final-design-check

# Everything CI runs at a landing
ci:
	bash scripts/ci.sh

# Flow checks on a placed level: constraints, macros and supplies
PLACED_LOG = $(BUILD_DIR)/$(1)/logs/asap7/$(1)/base/check_placed.log
define placed_checks_rule
.PHONY: $(1)-placed-checks
$(1)-placed-checks: $(1)-place
	-$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed
	$(PYTHON) flow/check_placed_log.py $(call PLACED_LOG,$(1))
	@echo "check_placed: $(1) clean"
endef
$(eval $(call placed_checks_rule,beam_partition))
$(eval $(call placed_checks_rule,gsu_top))

# Placed timing in the functional mode
define report_placed_rule
.PHONY: $(1)-report-placed
$(1)-report-placed: $(1)-place
	$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_placed
endef
$(eval $(call report_placed_rule,beam_partition))
$(eval $(call report_placed_rule,gsu_top))

# Grid-only IR run of the top at the estimated load, which also writes the sign-off bump sources (signoff/gsu_top.bumps.toml)
.PHONY: top-grid-ir
top-grid-ir: beam_partition-views-$(TOP_VIEWS)
	$(call orfs,gsu_top) FLOW_VARIANT=grid_ir run RUN_SCRIPT=$(PROJECT_DIR)/flow/gsu_top/grid_ir.tcl RUN_LOG_NAME_STEM=grid_ir_block GRID_IR_MODEL=block
	$(call orfs,gsu_top) FLOW_VARIANT=grid_ir run RUN_SCRIPT=$(PROJECT_DIR)/flow/gsu_top/grid_ir.tcl RUN_LOG_NAME_STEM=grid_ir_distributed GRID_IR_MODEL=distributed
