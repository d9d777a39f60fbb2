# Checks of both levels: floorplan and scan targets of the placed design, and
# equivalence of the last netlist with the RTL. They read the stage folders
# and run no stage themselves, so the stages come first (make -f flow/top.mk
# top-place).

ifndef TOP_BUILD
include $(dir $(lastword $(MAKEFILE_LIST)))top.mk
endif
include $(CAVY_ROOT)/tools/equiv.mk

CHECKS_BUILD := $(CAVY_ROOT)/build/checks

# databases checked: the last stage of each level, and its floorplan
CHECK_SLICE_DB ?= $(SLICE_PLACE)/3_place.odb
CHECK_SLICE_START ?= $(SLICE_FLOORPLAN)/2_floorplan.def
CHECK_TOP_DB ?= $(TOP_PLACE)/3_place.odb
CHECK_TOP_START ?= $(TOP_FLOORPLAN)/2_floorplan.def

# A level passes only with exit 0 and a closing line of no failures.
check_floorplan = ( log=$(CHECKS_BUILD)/floorplan/$(1).log; \
  CHECK_LEVEL=$(1) CHECK_ROOT=$(CAVY_ROOT) CHECK_DB=$(2) CHECK_START_DEF=$(3) \
    $(PNR_RUN) $(CAVY_ROOT)/scripts/check_floorplan.tcl > $$log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|check_floorplan)' $$log || tail -n 5 $$log; \
  [ $$status -eq 0 ] && grep -Eq '^check_floorplan: [0-9]+ passed, 0 failed$$' $$log )

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top equiv-slice equiv-top

check-floorplan:
	@mkdir -p $(CHECKS_BUILD)/floorplan
	@status=0; \
	$(call check_floorplan,slice,$(CHECK_SLICE_DB),$(CHECK_SLICE_START)) || status=1; \
	$(call check_floorplan,top,$(CHECK_TOP_DB),$(CHECK_TOP_START)) || status=1; \
	exit $$status

check-floorplan-slice:
	@mkdir -p $(CHECKS_BUILD)/floorplan
	@$(call check_floorplan,slice,$(CHECK_SLICE_DB),$(CHECK_SLICE_START))

check-floorplan-top:
	@mkdir -p $(CHECKS_BUILD)/floorplan
	@$(call check_floorplan,top,$(CHECK_TOP_DB),$(CHECK_TOP_START))

# equivalence: scan_en held at 0, scan outputs off both sides, SRAMs and
# slices compared at their pins
equiv-slice: export EQUIV_DIR = $(CHECKS_BUILD)/equiv/cavy_slice-$(basename $(notdir $(CHECK_SLICE_DB)))
equiv-slice: export EQUIV_TOP = cavy_slice
equiv-slice: export EQUIV_RTL = $(SLICE_RTL)
equiv-slice: export EQUIV_BLACKBOXES =
equiv-slice: export EQUIV_DB = $(CHECK_SLICE_DB)
equiv-slice: export EQUIV_STAGES = $(SLICE_SYNTH)/stages
equiv-slice: export EQUIV_CLOCKS = clk_core
equiv-slice:
	@$(EQUIV_RUN)

equiv-top: export EQUIV_DIR = $(CHECKS_BUILD)/equiv/cavy_rf-$(basename $(notdir $(CHECK_TOP_DB)))
equiv-top: export EQUIV_TOP = cavy_rf
equiv-top: export EQUIV_RTL = $(TOP_RTL)
equiv-top: export EQUIV_BLACKBOXES = cavy_slice
equiv-top: export EQUIV_DB = $(CHECK_TOP_DB)
equiv-top: export EQUIV_STAGES = $(TOP_SYNTH)/stages
equiv-top: export EQUIV_CLOCKS = clk_core clk_fabric clk_reg
equiv-top:
	@$(EQUIV_RUN)
