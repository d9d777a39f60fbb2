# cavy_slice stages: synthesis, floorplan, placement, clock tree, global
# route, detailed route and the final database with its GDS
# Each stage writes build/cavy_slice/STAGE/ with its database and a DEF, and
# runs again only when the content of its inputs changes (scripts/stage.sh).

CAVY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CAVY_ROOT)/tools/flow.mk

SLICE_BUILD ?= $(CAVY_ROOT)/build/cavy_slice
KIT_DIR := $(CAVY_ROOT)/build/kit/asap7
STAGE := $(CAVY_ROOT)/scripts/stage.sh
SLICE_CONFIG := $(CAVY_ROOT)/flow/slice/config.mk
SLICE_SDC := $(CAVY_ROOT)/constraints/cavy_slice.func.sdc
SLICE_RTL := $(CAVY_ROOT)/rtl/common/cavy_pkg.sv \
  $(filter-out %/cavy_pkg.sv,$(sort $(wildcard $(CAVY_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(CAVY_ROOT)/rtl/slice/*.sv))
GUI_EXE ?= openroad
SLICE_PICTURE_GROUPS := u_lane0.* u_lane1.* u_lane2.* u_lane3.* u_banks.* u_buffer.* u_command.*

# the stock flow, one stage folder each
slice_flow = $(PNR_FLOW) DESIGN_CONFIG=$(SLICE_CONFIG) DESIGN_HOME=$(CAVY_ROOT) \
  PLATFORM_DIR=$(KIT_DIR) WORK_HOME=$(1) RESULTS_DIR=$(1) LOG_DIR=$(1)/logs \
  REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects

slice_report = mkdir -p $(2) && PLATFORM_DIR=$(KIT_DIR) STAGE_ODB=$(1) STAGE_SDC=$(SLICE_SDC) \
  STAGE_REPORTS=$(2) STAGE_TIMING=$(3) STAGE_CORNER=$(or $(4),SS) \
  $(PNR_RUN) $(CAVY_ROOT)/flow/common/report_stage.tcl > $(2)/report$(4).log 2>&1

slice_def = $(call slice_flow,$(1)) $(2).odb.def && mv $(1)/$(2).odb.def $(1)/$(2).def

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-final slice-ir slice-clean

# synthesis: netlist, its database and the outline
SLICE_SYNTH := $(SLICE_BUILD)/synth
slice-synth: export SYNTH_TOP := cavy_slice
slice-synth: export SYNTH_KIT := $(KIT_DIR)
slice-synth: export SYNTH_OUT := $(SLICE_SYNTH)
slice-synth: export SYNTH_SDC := $(SLICE_SDC)
slice-synth: export SYNTH_RTL := $(SLICE_RTL)
slice-synth:
	@test -f $(KIT_DIR)/.stamp || { echo "Run scripts/setup_kit.sh first: $(KIT_DIR) is missing." >&2; exit 1; }
	@$(STAGE) $(SLICE_SYNTH) '$(SYNTH_RUN) | $(PNR_FLOW)' '\
	  $(SYNTH_RUN) > $(SLICE_SYNTH)/synth.log 2>&1 && \
	  cp $(SYNTH_NETLIST_FILES) $(SLICE_SYNTH)/1_2_yosys.v && \
	  cp $(SLICE_SDC) $(SLICE_SYNTH)/1_2_yosys.sdc && \
	  $(call slice_flow,$(SLICE_SYNTH)) do-1_synth > $(SLICE_SYNTH)/flow.log 2>&1 && \
	  $(call slice_def,$(SLICE_SYNTH),1_synth) >> $(SLICE_SYNTH)/flow.log 2>&1 && \
	  $(call slice_report,$(SLICE_SYNTH)/1_synth.odb,$(SLICE_SYNTH)/reports,0)' \
	  $(KIT_DIR)/.stamp $(SLICE_RTL) $(SLICE_SDC) $(SLICE_CONFIG) \
	  $(CAVY_ROOT)/tools/synth.tcl $(CAVY_ROOT)/tools/flow.mk \
	  $(CAVY_ROOT)/flow/slice/outline.tcl $(CAVY_ROOT)/flow/common/report_stage.tcl

# floorplan: outline, scan flops, pins, SRAMs, taps and power grid
SLICE_FLOORPLAN := $(SLICE_BUILD)/floorplan
slice-floorplan: slice-synth
	@$(STAGE) $(SLICE_FLOORPLAN) '$(PNR_FLOW)' '\
	  cp $(SLICE_SYNTH)/1_synth.odb $(SLICE_SYNTH)/1_synth.sdc $(SLICE_SYNTH)/outline.mk $(SLICE_FLOORPLAN)/ && \
	  $(call slice_flow,$(SLICE_FLOORPLAN)) do-floorplan > $(SLICE_FLOORPLAN)/flow.log 2>&1 && \
	  $(call slice_def,$(SLICE_FLOORPLAN),2_floorplan) >> $(SLICE_FLOORPLAN)/flow.log 2>&1 && \
	  $(call slice_report,$(SLICE_FLOORPLAN)/2_floorplan.odb,$(SLICE_FLOORPLAN)/reports,0)' \
	  $(SLICE_SYNTH)/stamp $(SLICE_CONFIG) $(CAVY_ROOT)/tools/flow.mk \
	  $(CAVY_ROOT)/constraints/alu_edge_pins.tsv $(CAVY_ROOT)/flow/common/scan_swap.tcl \
	  $(CAVY_ROOT)/flow/slice/pins.tcl $(CAVY_ROOT)/flow/slice/macros.tcl \
	  $(CAVY_ROOT)/flow/slice/taps.tcl $(CAVY_ROOT)/flow/slice/pdn.tcl

# placement: global placement, scan stitching, repair, detailed placement
SLICE_PLACE := $(SLICE_BUILD)/place
slice-place: slice-floorplan
	@$(STAGE) $(SLICE_PLACE) '$(PNR_FLOW) | $(GUI_EXE)' '\
	  cp $(SLICE_FLOORPLAN)/2_floorplan.odb $(SLICE_FLOORPLAN)/2_floorplan.sdc $(SLICE_PLACE)/ && \
	  $(call slice_flow,$(SLICE_PLACE)) do-place > $(SLICE_PLACE)/flow.log 2>&1 && \
	  $(call slice_def,$(SLICE_PLACE),3_place) >> $(SLICE_PLACE)/flow.log 2>&1 && \
	  $(call slice_report,$(SLICE_PLACE)/3_place.odb,$(SLICE_PLACE)/reports,1) && \
	  PLATFORM_DIR=$(KIT_DIR) PICTURE_DEF=$(SLICE_PLACE)/3_place.def PICTURE_PNG=$(SLICE_PLACE)/3_place.png \
	    PICTURE_GROUPS="$(SLICE_PICTURE_GROUPS)" \
	    QT_QPA_PLATFORM=offscreen $(GUI_EXE) -no_init $(CAVY_ROOT)/flow/common/picture.tcl \
	    > $(SLICE_PLACE)/picture.log 2>&1 && \
	  test -s $(SLICE_PLACE)/3_place.png' \
	  $(SLICE_FLOORPLAN)/stamp $(SLICE_CONFIG) $(SLICE_SDC) $(CAVY_ROOT)/tools/flow.mk \
	  $(CAVY_ROOT)/flow/slice/place.tcl $(CAVY_ROOT)/flow/slice/scan_ports.tcl \
	  $(CAVY_ROOT)/flow/common/scan_stitch.tcl \
	  $(CAVY_ROOT)/flow/common/place_repair.tcl \
	  $(CAVY_ROOT)/flow/common/report_stage.tcl \
	  $(CAVY_ROOT)/flow/common/picture.tcl

# clock tree: tree, SRAM clocks on it, setup and hold repair
SLICE_CTS := $(SLICE_BUILD)/cts
slice-cts: slice-place
	@$(STAGE) $(SLICE_CTS) '$(PNR_FLOW) | $(GUI_EXE)' '\
	  cp $(SLICE_PLACE)/3_place.odb $(SLICE_PLACE)/3_place.sdc $(SLICE_CTS)/ && \
	  $(call slice_flow,$(SLICE_CTS)) do-cts > $(SLICE_CTS)/flow.log 2>&1 && \
	  $(call slice_def,$(SLICE_CTS),4_cts) >> $(SLICE_CTS)/flow.log 2>&1 && \
	  $(call slice_report,$(SLICE_CTS)/4_cts.odb,$(SLICE_CTS)/reports,0) && \
	  PLATFORM_DIR=$(KIT_DIR) PICTURE_DEF=$(SLICE_CTS)/4_cts.def PICTURE_PNG=$(SLICE_CTS)/4_cts.png \
	    PICTURE_GROUPS="$(SLICE_PICTURE_GROUPS)" \
	    QT_QPA_PLATFORM=offscreen $(GUI_EXE) -no_init $(CAVY_ROOT)/flow/common/picture.tcl \
	    > $(SLICE_CTS)/picture.log 2>&1 && \
	  test -s $(SLICE_CTS)/4_cts.png' \
	  $(SLICE_PLACE)/stamp $(SLICE_CONFIG) $(SLICE_SDC) $(CAVY_ROOT)/tools/flow.mk \
	  $(CAVY_ROOT)/flow/slice/cts.tcl $(CAVY_ROOT)/flow/slice/cts_repair.tcl \
	  $(CAVY_ROOT)/flow/common/report_stage.tcl $(CAVY_ROOT)/flow/common/picture.tcl

# global route: overflow by layer, congestion picture, timing on its wires
SLICE_GRT := $(SLICE_BUILD)/grt
slice-grt: slice-cts
	@$(STAGE) $(SLICE_GRT) '$(PNR_FLOW)' '\
	  cp $(SLICE_CTS)/4_cts.odb $(SLICE_CTS)/4_cts.sdc $(SLICE_GRT)/ && \
	  $(call slice_flow,$(SLICE_GRT)) do-grt > $(SLICE_GRT)/flow.log 2>&1 && \
	  $(call slice_def,$(SLICE_GRT),5_1_grt) >> $(SLICE_GRT)/flow.log 2>&1 && \
	  $(call slice_report,$(SLICE_GRT)/5_1_grt.odb,$(SLICE_GRT)/reports,0) && \
	  python3 $(CAVY_ROOT)/flow/common/congestion_picture.py $(SLICE_GRT)/reports/grt_gcells.csv \
	    $(SLICE_GRT)/reports/grt_macros.csv $(SLICE_GRT)/5_1_grt_congestion.png \
	    > $(SLICE_GRT)/picture.log 2>&1' \
	  $(SLICE_CTS)/stamp $(SLICE_CONFIG) $(SLICE_SDC) $(CAVY_ROOT)/tools/flow.mk \
	  $(CAVY_ROOT)/flow/slice/grt.tcl $(CAVY_ROOT)/flow/slice/grt_report.tcl \
	  $(CAVY_ROOT)/flow/common/report_stage.tcl $(CAVY_ROOT)/flow/common/congestion_picture.py

# detailed route: the router, then filler cells in every free site
SLICE_ROUTE := $(SLICE_BUILD)/route
slice-route: slice-grt
	@$(STAGE) $(SLICE_ROUTE) '$(PNR_FLOW)' '\
	  cp $(SLICE_GRT)/5_1_grt.odb $(SLICE_GRT)/5_1_grt.sdc $(SLICE_ROUTE)/ && \
	  $(call slice_flow,$(SLICE_ROUTE)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    > $(SLICE_ROUTE)/flow.log 2>&1 && \
	  $(call slice_def,$(SLICE_ROUTE),5_route) >> $(SLICE_ROUTE)/flow.log 2>&1 && \
	  $(call slice_report,$(SLICE_ROUTE)/5_route.odb,$(SLICE_ROUTE)/reports,2) && \
	  $(call slice_report,$(SLICE_ROUTE)/5_route.odb,$(SLICE_ROUTE)/reports,2,FF)' \
	  $(SLICE_GRT)/stamp $(SLICE_CONFIG) $(SLICE_SDC) $(CAVY_ROOT)/tools/flow.mk \
	  $(CAVY_ROOT)/flow/common/report_stage.tcl

# timing ECO on the routed database, with the hold margins of the clock
# tree stage (flow/slice/config.mk)
SLICE_ECO := $(SLICE_BUILD)/eco
slice-eco: slice-route
	@$(STAGE) $(SLICE_ECO) '$(PNR_RUN) $(PNR_DONT_USE)' '\
	  PLATFORM_DIR=$(KIT_DIR) ECO_IN=$(SLICE_ROUTE)/5_route.odb ECO_SDC=$(SLICE_SDC) \
	    ECO_OUT=$(SLICE_ECO)/5_route ECO_DONT_USE="$(PNR_DONT_USE)" \
	    HOLD_SLACK_MARGIN=5 CAVY_SRAM_HOLD_MARGIN=10 \
	    $(PNR_RUN) $(CAVY_ROOT)/flow/slice/eco.tcl > $(SLICE_ECO)/eco.log 2>&1 && \
	  $(call slice_report,$(SLICE_ECO)/5_route.odb,$(SLICE_ECO)/reports,2) && \
	  $(call slice_report,$(SLICE_ECO)/5_route.odb,$(SLICE_ECO)/reports,2,FF)' \
	  $(SLICE_ROUTE)/stamp $(SLICE_SDC) $(CAVY_ROOT)/tools/flow.mk \
	  $(CAVY_ROOT)/flow/slice/eco.tcl $(CAVY_ROOT)/flow/common/report_stage.tcl

# final database: netlist, DEF and the GDS with the SRAMs as their own cells,
# copied under the names that the sign-off configuration reads
SLICE_FINAL := $(SLICE_BUILD)/final
slice-final: slice-eco
	@$(STAGE) $(SLICE_FINAL) '$(PNR_FLOW) | $(GUI_EXE)' '\
	  cp $(SLICE_ECO)/5_route.odb $(SLICE_ECO)/5_route.sdc $(SLICE_FINAL)/ && \
	  $(call slice_flow,$(SLICE_FINAL)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	    > $(SLICE_FINAL)/flow.log 2>&1 && \
	  $(call slice_flow,$(SLICE_FINAL)) do-gds >> $(SLICE_FINAL)/flow.log 2>&1 && \
	  cp $(SLICE_FINAL)/6_final.def $(SLICE_FINAL)/cavy_slice.def && \
	  cp $(SLICE_FINAL)/6_final.gds $(SLICE_FINAL)/cavy_slice.gds && \
	  cp $(SLICE_FINAL)/6_final.v $(SLICE_FINAL)/cavy_slice.v && \
	  $(call slice_report,$(SLICE_FINAL)/6_final.odb,$(SLICE_FINAL)/reports,2) && \
	  $(call slice_report,$(SLICE_FINAL)/6_final.odb,$(SLICE_FINAL)/reports,2,FF) && \
	  PLATFORM_DIR=$(KIT_DIR) PICTURE_DEF=$(SLICE_FINAL)/6_final.def PICTURE_PNG=$(SLICE_FINAL)/6_final.png \
	    PICTURE_GROUPS="$(SLICE_PICTURE_GROUPS)" \
	    QT_QPA_PLATFORM=offscreen $(GUI_EXE) -no_init $(CAVY_ROOT)/flow/common/picture.tcl \
	    > $(SLICE_FINAL)/picture.log 2>&1 && \
	  test -s $(SLICE_FINAL)/6_final.png' \
	  $(SLICE_ECO)/stamp $(SLICE_CONFIG) $(SLICE_SDC) $(CAVY_ROOT)/tools/flow.mk \
	  $(CAVY_ROOT)/flow/common/report_stage.tcl $(CAVY_ROOT)/flow/common/picture.tcl

# static IR drop of the final database, fed at the sign-off configuration's
# feed points (an estimate at TT with the timer's default activities)
SLICE_IR := $(SLICE_BUILD)/ir
slice-ir: slice-final
	@$(STAGE) $(SLICE_IR) '$(PNR_RUN)' '\
	  PLATFORM_DIR=$(KIT_DIR) IR_ODB=$(SLICE_FINAL)/6_final.odb IR_SDC=$(SLICE_SDC) \
	    IR_CONFIG=$(CAVY_ROOT)/signoff/cavy_slice.toml IR_OUT=$(SLICE_IR) \
	    $(PNR_RUN) $(CAVY_ROOT)/flow/slice/ir.tcl > $(SLICE_IR)/ir.log 2>&1 && \
	  grep -A10 "IR report" $(SLICE_IR)/ir.log > $(SLICE_IR)/ir_drop.txt' \
	  $(SLICE_FINAL)/stamp $(SLICE_SDC) $(CAVY_ROOT)/signoff/cavy_slice.toml \
	  $(CAVY_ROOT)/flow/slice/ir.tcl

slice-clean:
	rm -rf $(SLICE_BUILD)
