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

# scan shift of each level's netlist through every chain
# A level's netlist is written from its database unless SCAN_*_NETLIST names
# one. The top's run takes the slice's netlist and record too.
SCAN_BUILD := $(CHECKS_BUILD)/scan_shift
SCAN_SLICE_DB ?= $(CHECK_SLICE_DB)
SCAN_SLICE_NETLIST ?= $(SCAN_BUILD)/netlists/cavy_slice.v
SCAN_SLICE_RECORD ?= $(SLICE_PLACE)/scan_chains.tsv
SCAN_TOP_DB ?= $(CHECK_TOP_DB)
SCAN_TOP_NETLIST ?= $(SCAN_BUILD)/netlists/cavy_rf.v
SCAN_TOP_RECORD ?= $(TOP_PLACE)/scan_chains.tsv

write_netlist = NETLIST_DB=$(1) NETLIST_OUT=$(2) NETLIST_DISTINCT_NAMES=$(3) $(PNR_RUN) $(CAVY_ROOT)/scripts/write_netlist.tcl \
  > $(2).log 2>&1 || { echo "FAIL: no netlist written from $(1), see $(2).log"; exit 2; }

.PHONY: scan-shift scan-shift-slice scan-shift-top test-scan-shift

scan-shift:
	@status=0; $(MAKE) --no-print-directory scan-shift-slice || status=1; \
	$(MAKE) --no-print-directory scan-shift-top || status=1; exit $$status

scan-shift-slice:
	@mkdir -p $(SCAN_BUILD)/netlists
	@$(if $(filter $(SCAN_BUILD)/netlists/%,$(SCAN_SLICE_NETLIST)),$(call write_netlist,$(SCAN_SLICE_DB),$(SCAN_SLICE_NETLIST),1))
	@SCAN_SHIFT_DIR=$(SCAN_BUILD)/cavy_slice $(CAVY_ROOT)/scripts/scan_shift.sh cavy_slice \
	  $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_RECORD)

scan-shift-top:
	@mkdir -p $(SCAN_BUILD)/netlists
	@$(if $(filter $(SCAN_BUILD)/netlists/%,$(SCAN_SLICE_NETLIST)),$(call write_netlist,$(SCAN_SLICE_DB),$(SCAN_SLICE_NETLIST),1))
	@$(if $(filter $(SCAN_BUILD)/netlists/%,$(SCAN_TOP_NETLIST)),$(call write_netlist,$(SCAN_TOP_DB),$(SCAN_TOP_NETLIST),1))
	@SCAN_SHIFT_DIR=$(SCAN_BUILD)/cavy_rf $(CAVY_ROOT)/scripts/scan_shift.sh cavy_rf \
	  $(SCAN_TOP_NETLIST) $(SCAN_TOP_RECORD) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_RECORD)

# bad input: chain 5 of the placed slice cut before its 400th flop, which
# must fail as broken
test-scan-shift:
	@mkdir -p $(SCAN_BUILD)/cut
	@CASE_RECORD=$(SCAN_SLICE_RECORD) NETLIST_DB=$(SCAN_SLICE_DB) NETLIST_OUT=$(SCAN_BUILD)/cut/cavy_slice.v NETLIST_DISTINCT_NAMES=1 \
	  $(PNR_RUN) $(CAVY_ROOT)/tests/cases/scan_cut_chain.tcl > $(SCAN_BUILD)/cut/netlist.log 2>&1 \
	  || { echo "FAIL test-scan-shift: the cut netlist was not written"; exit 2; }
	@SCAN_SHIFT_DIR=$(SCAN_BUILD)/cut $(CAVY_ROOT)/scripts/scan_shift.sh cavy_slice \
	  $(SCAN_BUILD)/cut/cavy_slice.v $(SCAN_SLICE_RECORD) > $(SCAN_BUILD)/cut/check.log; status=$$?; \
	cat $(SCAN_BUILD)/cut/check.log; \
	if [ $$status -eq 1 ] && grep -Eq '^FAIL  chain 5 \(clk_core\): .*broken$$' $(SCAN_BUILD)/cut/check.log \
	  && [ $$(grep -c '^FAIL  chain' $(SCAN_BUILD)/cut/check.log) -eq 1 ]; then \
	  echo "PASS test-scan-shift: the cut chain 5 is caught"; \
	else echo "FAIL test-scan-shift: the cut chain was not caught as the only fault"; exit 1; fi

# bad inputs of the floorplan check, one for each target: each must fail
# on its own item (tests/cases/floorplan_*.tcl)
FLOORPLAN_CASES := $(CHECKS_BUILD)/floorplan_cases
floorplan_case = ( case_db=$(FLOORPLAN_CASES)/$(1).odb; log=$(FLOORPLAN_CASES)/$(1).log; \
  CASE_DB=$(3) CASE_OUT=$$case_db CASE_RECORD=$(SCAN_SLICE_RECORD) \
    $(PNR_RUN) $(CAVY_ROOT)/tests/cases/floorplan_$(1).tcl > $(FLOORPLAN_CASES)/$(1).case.log 2>&1 \
    || { echo "FAIL floorplan case $(1): no bad database, see $(FLOORPLAN_CASES)/$(1).case.log"; exit 2; }; \
  CHECK_LEVEL=$(2) CHECK_ROOT=$(CAVY_ROOT) CHECK_DB=$$case_db CHECK_START_DEF=$(4) \
    $(PNR_RUN) $(CAVY_ROOT)/scripts/check_floorplan.tcl > $$log 2>&1; status=$$?; \
  grep -E '^FAIL' $$log; rm -f $$case_db; \
  if [ $$status -eq 1 ] && grep -Eq '^FAIL  $(5) ' $$log; then echo "PASS floorplan case $(1): $(5) fails"; \
  else echo "FAIL floorplan case $(1): $(5) did not fail"; exit 1; fi )

.PHONY: test-check-floorplan check-floorplan-final

test-check-floorplan:
	@mkdir -p $(FLOORPLAN_CASES)
	@status=0; \
	$(call floorplan_case,utilization,slice,$(CHECK_SLICE_DB),$(CHECK_SLICE_START),utilization) || status=1; \
	$(call floorplan_case,slvt,slice,$(CHECK_SLICE_DB),$(CHECK_SLICE_START),slvt) || status=1; \
	$(call floorplan_case,halo,slice,$(CHECK_SLICE_DB),$(CHECK_SLICE_START),halos) || status=1; \
	$(call floorplan_case,chains,slice,$(CHECK_SLICE_DB),$(CHECK_SLICE_START),scan) || status=1; \
	$(call floorplan_case,channels,top,$(CHECK_TOP_DB),$(CHECK_TOP_START),channels) || status=1; \
	exit $$status

# the same targets on the routed databases, SLVT share above all, since the
# clock tree and hold repair add cells after placement
CHECK_SLICE_FINAL_DB ?= $(SLICE_BUILD)/final/6_final.odb
CHECK_TOP_FINAL_DB ?= $(TOP_BUILD)/final/6_final.odb
check-floorplan-final: CHECKS_BUILD := $(CAVY_ROOT)/build/checks/final
check-floorplan-final:
	@mkdir -p $(CHECKS_BUILD)/floorplan
	@status=0; \
	$(call check_floorplan,slice,$(CHECK_SLICE_FINAL_DB),$(CHECK_SLICE_START)) || status=1; \
	$(call check_floorplan,top,$(CHECK_TOP_FINAL_DB),$(CHECK_TOP_START)) || status=1; \
	exit $$status

# flat timing of the whole hierarchy against each level's own, in both modes
# at SS and FF (scripts/flat_timing.tcl, a session for each view, mode and
# corner). The inputs are the sign-off runs' netlists and parasitics; CORNER
# in a SPEF name stands for SS or FF.
FLAT_BUILD := $(CHECKS_BUILD)/flat_timing
FLAT_TOP_NETLIST ?= $(CAVY_ROOT)/build/signoff/cavy_rf/layout/final.v
FLAT_SLICE_NETLIST ?= $(CAVY_ROOT)/build/signoff/cavy_slice/layout/final.v
FLAT_TOP_SPEF ?= $(CAVY_ROOT)/build/signoff/cavy_rf/parasitics/CORNER.spef
FLAT_SLICE_SPEF ?= $(CAVY_ROOT)/build/signoff/cavy_slice/parasitics/CORNER.spef
FLAT_PROPAGATED ?= 1

flat_timing = rm -f $(FLAT_BUILD)/*.tsv; \
  for view in flat top slice; do for mode in func shift; do for corner in SS FF; do \
    PLATFORM_DIR=$(KIT_DIR) FLAT_VIEW=$$view FLAT_MODE=$$mode FLAT_CORNER=$$corner \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
    FLAT_TOP_SPEF=`echo $(FLAT_TOP_SPEF) | sed s/CORNER/$$corner/` \
    FLAT_SLICE_SPEF=`echo $(FLAT_SLICE_SPEF) | sed s/CORNER/$$corner/` \
    FLAT_SLICE_LEF=$(SLICE_VIEWS)/cavy_slice.lef FLAT_SLICE_LIB=$(SLICE_VIEWS)/cavy_slice_$$corner.lib \
    FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_OUT=$(FLAT_BUILD)/$$view.$$mode.$$corner.tsv \
    timeout 3600 $(PNR_RUN) $(CAVY_ROOT)/scripts/flat_timing.tcl > $(FLAT_BUILD)/$$view.$$mode.$$corner.log 2>&1 \
    || { grep -h '^FAIL' $(FLAT_BUILD)/$$view.$$mode.$$corner.log || tail -n 3 $(FLAT_BUILD)/$$view.$$mode.$$corner.log; }; \
  done; done; done; \
  tclsh $(CAVY_ROOT)/scripts/flat_timing_report.tcl $(FLAT_BUILD) > $(FLAT_BUILD)/report.txt; status=$$?; \
  cat $(FLAT_BUILD)/report.txt; exit $$status

.PHONY: flat-timing flat-timing-placed

flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@$(flat_timing)

# the same on the placed databases, with ideal clocks and parasitics
# estimated from the placement
flat-timing-placed: FLAT_BUILD := $(CHECKS_BUILD)/flat_timing_placed
flat-timing-placed: FLAT_TOP_NETLIST := $(CHECKS_BUILD)/flat_timing_placed/inputs/cavy_rf.v
flat-timing-placed: FLAT_SLICE_NETLIST := $(CHECKS_BUILD)/flat_timing_placed/inputs/cavy_slice.v
flat-timing-placed: FLAT_TOP_SPEF := $(CHECKS_BUILD)/flat_timing_placed/inputs/cavy_rf.spef
flat-timing-placed: FLAT_SLICE_SPEF := $(CHECKS_BUILD)/flat_timing_placed/inputs/cavy_slice.spef
flat-timing-placed: FLAT_PROPAGATED := 0
flat-timing-placed:
	@mkdir -p $(FLAT_BUILD)/inputs
	@$(call write_netlist,$(CHECK_SLICE_DB),$(FLAT_SLICE_NETLIST),0)
	@$(call write_netlist,$(CHECK_TOP_DB),$(FLAT_TOP_NETLIST),0)
	@PLATFORM_DIR=$(KIT_DIR) SPEF_DB=$(CHECK_SLICE_DB) SPEF_OUT=$(FLAT_SLICE_SPEF) \
	  $(PNR_RUN) $(CAVY_ROOT)/scripts/placed_spef.tcl > $(FLAT_SLICE_SPEF).log 2>&1 \
	  || { echo "FAIL: no estimated parasitics, see $(FLAT_SLICE_SPEF).log"; exit 2; }
	@PLATFORM_DIR=$(KIT_DIR) SPEF_DB=$(CHECK_TOP_DB) SPEF_OUT=$(FLAT_TOP_SPEF) \
	  SPEF_SLICE_LIB=$(SLICE_VIEWS)/cavy_slice_SS.lib \
	  $(PNR_RUN) $(CAVY_ROOT)/scripts/placed_spef.tcl > $(FLAT_TOP_SPEF).log 2>&1 \
	  || { echo "FAIL: no estimated parasitics, see $(FLAT_TOP_SPEF).log"; exit 2; }
	@$(flat_timing)

# skew between the top's tree and the slices' at the slices' clock pins
# (scripts/check_clock_pins.tcl), on the top after its clock tree
CLOCK_BUILD := $(CHECKS_BUILD)/clock_pins
CLOCK_TOP_DB ?= $(TOP_BUILD)/cts/4_cts.odb
CLOCK_TOP_SPEF ?=
CLOCK_SLICE_INSERTION_PS ?=

clock_pins = log=$(CLOCK_BUILD)/$(2).log; \
  PLATFORM_DIR=$(KIT_DIR) CLOCK_DB=$(1) CLOCK_SDC=$(TOP_SDC) CLOCK_SLICE_LIB=$(SLICE_VIEWS)/cavy_slice_SS.lib \
  CLOCK_SPEF=$(CLOCK_TOP_SPEF) CLOCK_SLICE_INSERTION_PS=$(CLOCK_SLICE_INSERTION_PS) \
    timeout 3600 $(PNR_RUN) $(CAVY_ROOT)/scripts/check_clock_pins.tcl > $$log 2>&1; status=$$?; \
  sed -n '/^slice /,$$p' $$log | grep -v '^FAIL'; grep -E '^(PASS|FAIL)  clock_pins' $$log || tail -n 3 $$log; \
  [ $$status -eq 0 ] && grep -q '^PASS  clock_pins' $$log

.PHONY: check-clock-pins test-check-clock-pins

check-clock-pins:
	@mkdir -p $(CLOCK_BUILD)
	@$(call clock_pins,$(CLOCK_TOP_DB),top)

# bad input: slice 2's clock pin behind six buffers. The check must fail on
# it, with slice 2's pin at least 30 ps later than in the clean database.
test-check-clock-pins:
	@mkdir -p $(CLOCK_BUILD)
	@CASE_DB=$(CLOCK_TOP_DB) CASE_OUT=$(CLOCK_BUILD)/late_slice.odb \
	  $(PNR_RUN) $(CAVY_ROOT)/tests/cases/clock_pins_late_slice.tcl > $(CLOCK_BUILD)/late_slice.case.log 2>&1 \
	  || { echo "FAIL test-check-clock-pins: no bad database, see $(CLOCK_BUILD)/late_slice.case.log"; exit 2; }
	@( $(call clock_pins,$(CLOCK_TOP_DB),top) ) > /dev/null; \
	( $(call clock_pins,$(CLOCK_BUILD)/late_slice.odb,late_slice) ); status=$$?; rm -f $(CLOCK_BUILD)/late_slice.odb; \
	clean=`awk '$$1 == "u_slice2" { print $$2 }' $(CLOCK_BUILD)/top.log`; \
	late=`awk '$$1 == "u_slice2" { print $$2 }' $(CLOCK_BUILD)/late_slice.log`; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  clock_pins: skew' $(CLOCK_BUILD)/late_slice.log \
	  && awk -v clean="$$clean" -v late="$$late" 'BEGIN { exit !(clean != "" && late - clean >= 30) }'; then \
	  echo "PASS test-check-clock-pins: slice 2's pin moves from $$clean to $$late ps and the check fails"; \
	else echo "FAIL test-check-clock-pins: the late slice 2 was not caught ($$clean, $$late ps)"; exit 1; fi

# static IR drop of both levels added per rail (scripts/check_ir_sum.tcl),
# from the ir check of each level's sign-off report
IR_SLICE_REPORT ?= $(CAVY_ROOT)/build/signoff/cavy_slice/report.json
IR_TOP_REPORT ?= $(CAVY_ROOT)/build/signoff/cavy_rf/report.json

.PHONY: check-ir-sum test-ir-sum

check-ir-sum:
	@tclsh $(CAVY_ROOT)/scripts/check_ir_sum.tcl $(IR_SLICE_REPORT) $(IR_TOP_REPORT)

# bad inputs: a rail over 3% in the sum, and a report without VSS
test-ir-sum:
	@tclsh $(CAVY_ROOT)/scripts/check_ir_sum.tcl $(CAVY_ROOT)/tests/cases/ir_sum_slice.json \
	  $(CAVY_ROOT)/tests/cases/ir_sum_top_good.json > /dev/null \
	  || { echo "FAIL test-ir-sum: the good reports did not pass"; exit 1; }
	@tclsh $(CAVY_ROOT)/scripts/check_ir_sum.tcl $(CAVY_ROOT)/tests/cases/ir_sum_slice.json \
	  $(CAVY_ROOT)/tests/cases/ir_sum_top_over.json; status=$$?; \
	if [ $$status -eq 1 ]; then echo "PASS test-ir-sum: a rail over 3% fails"; \
	else echo "FAIL test-ir-sum: a rail over 3% gave exit $$status"; exit 1; fi
	@tclsh $(CAVY_ROOT)/scripts/check_ir_sum.tcl $(CAVY_ROOT)/tests/cases/ir_sum_slice.json \
	  $(CAVY_ROOT)/tests/cases/ir_sum_top_no_vss.json; status=$$?; \
	if [ $$status -eq 2 ]; then echo "PASS test-ir-sum: a report without VSS cannot be read"; \
	else echo "FAIL test-ir-sum: a report without VSS gave exit $$status"; exit 1; fi

# bad input of the flat timing: a slice's parasitics missing
.PHONY: test-flat-timing test-target-checks
test-flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@PLATFORM_DIR=$(KIT_DIR) FLAT_VIEW=flat FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP_NETLIST=$(CAVY_ROOT)/Makefile \
	  FLAT_SLICE_NETLIST=$(CAVY_ROOT)/Makefile FLAT_TOP_SPEF=$(CAVY_ROOT)/Makefile \
	  FLAT_SLICE_SPEF=$(FLAT_BUILD)/missing.spef FLAT_OUT=$(FLAT_BUILD)/missing.tsv \
	  $(PNR_RUN) $(CAVY_ROOT)/scripts/flat_timing.tcl > $(FLAT_BUILD)/missing.log 2>&1; status=$$?; \
	grep '^FAIL' $(FLAT_BUILD)/missing.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  flat_timing: no file .*missing.spef' $(FLAT_BUILD)/missing.log; then \
	  echo "PASS test-flat-timing: the missing parasitics are caught"; \
	else echo "FAIL test-flat-timing: the missing parasitics were not caught"; exit 1; fi
	@mkdir -p $(FLAT_BUILD)/empty; tclsh $(CAVY_ROOT)/scripts/flat_timing_report.tcl $(FLAT_BUILD)/empty \
	  > $(FLAT_BUILD)/empty/report.txt; status=$$?; cut -c1-100 $(FLAT_BUILD)/empty/report.txt; \
	if [ $$status -eq 2 ]; then \
	  echo "PASS test-flat-timing: a report without results fails"; \
	else echo "FAIL test-flat-timing: a report without results passed"; exit 1; fi

# every bad input of the target checks
test-target-checks:
	@status=0; for target in test-scan-shift test-check-floorplan test-check-clock-pins test-ir-sum test-flat-timing \
	  test-check-metal-space; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# gaps under 18 nm on M2 and M3 over each level's whole GDS, line ends and
# corners included (scripts/check_metal_space.py), each judged against its
# row in signoff/pending (LEVEL_metal_space) by scripts/check_stage.sh
SPACE_BUILD := $(CHECKS_BUILD)/metal_space
SPACE_SLICE_GDS ?= $(SLICE_BUILD)/final/cavy_slice.gds
SPACE_TOP_GDS ?= $(TOP_BUILD)/final/cavy_rf.gds
SPACE_SLICE_ROUTER ?= $(SLICE_BUILD)/route/reports/5_route_drc.rpt
SPACE_TOP_ROUTER ?= $(TOP_BUILD)/route/reports/5_route_drc.rpt
SPACE_THREADS ?= 4

# metal_space LEVEL GDS [OPTIONS]: exit 2 (cannot run) fails whatever is listed
metal_space = mkdir -p $(SPACE_BUILD)/$(1); log=$(SPACE_BUILD)/$(1).log; \
  timeout 3600 python3 $(CAVY_ROOT)/scripts/check_metal_space.py $(2) $(1) $(SPACE_BUILD)/$(1) \
    --threads $(SPACE_THREADS) $(3) > $$log 2>&1; status=$$?; \
  grep -E '^(layer|FAIL metal_space: cannot)' $$log || tail -n 3 $$log; \
  [ $$status -le 1 ] && $(CAVY_ROOT)/scripts/check_stage.sh $(1) space $(SPACE_BUILD)/$(1)/metal_space.txt

.PHONY: check-metal-space check-metal-space-slice check-metal-space-top test-check-metal-space

check-metal-space:
	@status=0; \
	( $(call metal_space,cavy_slice,$(SPACE_SLICE_GDS),--router-report $(SPACE_SLICE_ROUTER)) ) || status=1; \
	( $(call metal_space,cavy_rf,$(SPACE_TOP_GDS),--inside cavy_slice --router-report $(SPACE_TOP_ROUTER)) ) || status=1; \
	exit $$status

check-metal-space-slice:
	@$(call metal_space,cavy_slice,$(SPACE_SLICE_GDS),--router-report $(SPACE_SLICE_ROUTER))

check-metal-space-top:
	@$(call metal_space,cavy_rf,$(SPACE_TOP_GDS),--inside cavy_slice --router-report $(SPACE_TOP_ROUTER))

# bad inputs, written by tests/cases/metal_space_cases.py: a clean layout
# passes; line ends 12 nm apart, a 10 nm corner gap and a cell with a gap
# placed twice each fail with their count; a layout without M3 cannot run.
# The gap of the line ends lies on a violation of a hand-written router
# report, the placed cell's gaps on none; a report line that cannot be read
# stops the check. The deck that sign-off runs (signoff/rules/metal_space.drc)
# marks the line ends and the placed cell's gap (once, in the cell) and
# leaves the clean layout unmarked.
test-check-metal-space:
	@mkdir -p $(SPACE_BUILD)/cases
	@python3 $(CAVY_ROOT)/tests/cases/metal_space_cases.py $(SPACE_BUILD)/cases
	@for case in "clean 0 0" "tips 1 1" "corner 1 1" "placed 1 2" "no_m3 2 -"; do \
	  set -- $$case; \
	  python3 $(CAVY_ROOT)/scripts/check_metal_space.py $(SPACE_BUILD)/cases/$$1.gds case_top \
	    $(SPACE_BUILD)/cases/$$1 > $(SPACE_BUILD)/cases/$$1.log 2>&1; status=$$?; \
	  count=`awk '$$1 == "metal_space_total" { print $$2 }' $(SPACE_BUILD)/cases/$$1.log`; \
	  if [ $$status -ne $$2 ] || [ "$$3" != - -a "$$count" != "$$3" ]; then \
	    echo "FAIL test-check-metal-space: $$1 gave exit $$status and '$$count' gaps, not $$2 and $$3"; exit 1; fi; \
	done; echo "PASS test-check-metal-space: the clean layout passes, every bad one fails"
	@python3 $(CAVY_ROOT)/scripts/check_metal_space.py $(SPACE_BUILD)/cases/tips.gds case_top \
	  $(SPACE_BUILD)/cases/router --router-report tests/cases/metal_space_router.rpt > /dev/null; \
	grep -q '^layer M2 1, 1 on a router violation, 0 on none' $(SPACE_BUILD)/cases/router/metal_space.txt \
	  || { echo "FAIL test-check-metal-space: the gap on the router's violation was not counted on it"; exit 1; }
	@python3 $(CAVY_ROOT)/scripts/check_metal_space.py $(SPACE_BUILD)/cases/placed.gds case_top \
	  $(SPACE_BUILD)/cases/router --router-report tests/cases/metal_space_router.rpt > /dev/null; \
	grep -q '^layer M3 2, 0 on a router violation, 2 on none' $(SPACE_BUILD)/cases/router/metal_space.txt \
	  || { echo "FAIL test-check-metal-space: gaps away from the router's violations were counted on them"; exit 1; }
	@python3 $(CAVY_ROOT)/scripts/check_metal_space.py $(SPACE_BUILD)/cases/tips.gds case_top \
	  $(SPACE_BUILD)/cases/router_bad --router-report tests/cases/metal_space_router_bad.rpt > /dev/null; status=$$?; \
	if [ $$status -ne 2 ]; then echo "FAIL test-check-metal-space: an unread router report gave exit $$status"; exit 1; fi
	@for case in "clean 0" "tips 1" "placed 1"; do \
	  set -- $$case; rm -f $(SPACE_BUILD)/cases/deck_$$1.lyrdb; \
	  klayout -b -r $(CAVY_ROOT)/signoff/rules/metal_space.drc -rd input=$(SPACE_BUILD)/cases/$$1.gds \
	    -rd top_cell=case_top -rd report=$(SPACE_BUILD)/cases/deck_$$1.lyrdb > $(SPACE_BUILD)/cases/deck_$$1.log 2>&1 \
	    && [ -f $(SPACE_BUILD)/cases/deck_$$1.lyrdb ] \
	    || { echo "FAIL test-check-metal-space: the sign-off deck did not run on $$1"; exit 1; }; \
	  items=`grep -c '<item>' $(SPACE_BUILD)/cases/deck_$$1.lyrdb`; \
	  if [ "$$items" != "$$2" ]; then \
	    echo "FAIL test-check-metal-space: the sign-off deck gave $$items markers on $$1, not $$2"; exit 1; fi; \
	done; echo "PASS test-check-metal-space: the sign-off deck marks the line ends and the placed cell, not the clean layout"
	@scripts/check_stage.sh cavy_slice space $(SPACE_BUILD)/cases/tips/metal_space.txt \
	  tests/cases/pending_figures; status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL test-check-metal-space: unlisted gaps gave exit $$status"; exit 1; fi
	@scripts/check_stage.sh cavy_slice space $(SPACE_BUILD)/cases/no_m3.log tests/cases/pending_figures; status=$$?; \
	if [ $$status -ne 2 ]; then echo "FAIL test-check-metal-space: a log without a count gave exit $$status"; exit 1; fi
	@echo "PASS test-check-metal-space: the judge fails unlisted gaps and a log without a count (the two FAIL lines above)"
