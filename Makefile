# Cavy-RF: RTL checks, both levels' flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
CAVY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(CAVY_ROOT)/build
THREADS ?= 4

# Stages share their build folders, and the flow's own make takes its steps
# in the order given, so every target runs one at a time, also under -j.
.NOTPARALLEL:
override MAKEFLAGS := $(filter-out -j% --jobserver%,$(MAKEFLAGS))

include $(CAVY_ROOT)/flow/slice.mk
include $(CAVY_ROOT)/flow/top.mk
-include $(CAVY_ROOT)/flow/checks.mk
-include $(CAVY_ROOT)/flow/signoff.mk
include $(CAVY_ROOT)/tools/sim.mk

# sources
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/cavy_rf.json'))['files']))")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/cavy_rf.json'))['bench']['files']))")
SRAM_MODEL := tb/kit_ram_model.sv
CELL_MODELS := tb/kit_cell_models.sv

.PHONY: help kit lint bench model signoff-function signoff-early flow check-placed-timing ci ci-flow signoff

help:
	@echo "targets: kit lint bench xcheck model flow signoff-function signoff-early ci signoff"

# run-time copy of the kit
kit:
	scripts/setup_kit.sh

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	  -Wno-SPECIFYIGN --top-module cavy_rf $(CELL_MODELS) $(SRAM_MODEL) $(RTL_FILES)

# testbench runs in the two-state simulator, as sign-off builds them
BENCH_DIR := $(BUILD)/bench
bench:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module cavy_tb --Mdir $(BENCH_DIR)/obj -o cavy_tb \
	  $(CELL_MODELS) $(SRAM_MODEL) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1
	scripts/run_bench.sh designs/cavy_rf.json $(BENCH_DIR)/obj/cavy_tb $(BENCH_DIR)/runs

# protocol models, outside CI
model:
	$(MAKE) -C model model

# sign-off groups that need only the sources
SIGNOFF_CHECKS ?= lock,design,bench
signoff-function:
	signoff run signoff/cavy_slice.toml --only $(SIGNOFF_CHECKS) --out $(BUILD)/signoff-function/cavy_slice
	signoff run signoff/cavy_rf.toml --only $(SIGNOFF_CHECKS) --out $(BUILD)/signoff-function/cavy_rf

# constraints and taps of the placed levels
signoff-early: slice-place top-place
	signoff run signoff/cavy_slice.toml --early $(SLICE_BUILD)/place/3_place.def --out $(BUILD)/signoff-early/cavy_slice
	signoff run signoff/cavy_rf.toml --early $(TOP_BUILD)/place/3_place.def --out $(BUILD)/signoff-early/cavy_rf

# both levels as far as the flow goes: the slice to GDS, the top to
# global route while that overflows
flow: kit slice-final top-grt

# placed setup slack of each level, unless listed as pending
check-placed-timing: slice-place top-place
	scripts/check_stage.sh cavy_slice placed $(SLICE_BUILD)/place/reports/timing_summary.txt
	scripts/check_stage.sh cavy_rf placed $(TOP_BUILD)/place/reports/timing_summary.txt

# An own check that fails passes CI only while signoff/pending lists its key.
pending_ok = ( $(2) ) || { grep -q "^$(1)[[:space:]]" signoff/pending && echo "OPEN $(1): listed in signoff/pending"; }

.PHONY: ci-equiv-top ci-equiv-slice check-routed test-check-routed
ci-equiv-top:
	@$(call pending_ok,equiv_top,$(MAKE) --no-print-directory equiv-top CHECK_TOP_DB=$(TOP_BUILD)/grt/5_1_grt.odb)

ci-equiv-slice:
	@$(MAKE) --no-print-directory equiv-slice CHECK_SLICE_DB=$(SLICE_BUILD)/final/6_final.odb

# router violations, setup and hold at SS and FF, and gaps under 18 nm on
# M2 and M3 in the GDS of the routed slice,
# setup and hold of the top behind its clock tree at SS and FF, and the
# overflow of its global route, each unless signoff/pending lists it with a
# figure that it is no worse than
check-routed: slice-final top-grt
	@status=0; \
	scripts/check_stage.sh cavy_slice drc $(SLICE_BUILD)/route/logs/5_2_route.json || status=1; \
	scripts/check_stage.sh cavy_slice routed $(SLICE_BUILD)/final/reports/timing_summary.txt || status=1; \
	scripts/check_stage.sh cavy_slice routed-ff $(SLICE_BUILD)/final/reports/timing_summary_FF.txt || status=1; \
	scripts/check_stage.sh cavy_rf tree $(TOP_BUILD)/cts/reports/timing_summary.txt || status=1; \
	scripts/check_stage.sh cavy_rf tree-ff $(TOP_BUILD)/cts/reports/timing_summary_FF.txt || status=1; \
	scripts/check_stage.sh cavy_rf overflow $(TOP_BUILD)/grt/reports/grt_overflow.txt || status=1; \
	$(MAKE) --no-print-directory check-metal-space-slice || status=1; \
	exit $$status

# bad inputs: each must fail, and a report without its figure cannot be read
test-check-routed:
	@for case in "drc routed_drc.json no_pending 1" "routed routed_timing_summary.txt no_pending 1" \
	  "routed-ff routed_timing_summary.txt no_pending 1" "tree-ff routed_no_figures.txt no_pending 2" \
	  "placed routed_no_figures.txt no_pending 2" "overflow routed_overflow.txt no_pending 1" \
	  "overflow routed_no_figures.txt no_pending 2" "routed routed_timing_summary.txt pending_figures 1" \
	  "overflow routed_overflow.txt pending_figures 1"; do \
	  set -- $$case; scripts/check_stage.sh cavy_slice $$1 tests/cases/$$2 tests/cases/$$3; status=$$?; \
	  if [ $$status -ne $$4 ]; then echo "FAIL test-check-routed: $$1 on $$2 gave exit $$status, not $$4"; exit 1; fi; \
	done; echo "PASS test-check-routed: every bad input fails"

# what CI runs on every landing
# The checks of the sources share no build folder with the flow, so they run
# beside it in a make of their own, and their output follows the flow's.
ci: kit
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory signoff-function SIGNOFF_CHECKS=lock,design,bench,mutants,coverage \
	  > $(BUILD)/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-flow; status=$$?; \
	wait $$function || status=1; \
	cat $(BUILD)/ci-function.log; exit $$status

ci-flow: flow check-placed-timing check-routed signoff-early check-floorplan \
  test-check-floorplan test-ir-sum test-check-routed test-check-metal-space ci-equiv-slice ci-equiv-top
