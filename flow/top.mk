# cavy_rf stages: synthesis, floorplan and placement
# Each stage writes build/cavy_rf/STAGE/ with its database and a DEF, and runs
# again only when the content of its inputs changes (scripts/stage.sh). The
# slices come in as the views of flow/slice_views.mk.

ifndef SLICE_BUILD
include $(dir $(lastword $(MAKEFILE_LIST)))slice.mk
endif
include $(CAVY_ROOT)/flow/slice_views.mk
include $(CAVY_ROOT)/tools/top.mk

TOP_BUILD := $(CAVY_ROOT)/build/cavy_rf
TOP_CONFIG := $(CAVY_ROOT)/flow/top/config.mk
TOP_SDC := $(CAVY_ROOT)/constraints/cavy_rf.func.sdc
TOP_RTL := $(CAVY_ROOT)/rtl/common/cavy_pkg.sv \
  $(filter-out %/cavy_pkg.sv,$(sort $(wildcard $(CAVY_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(CAVY_ROOT)/rtl/top/*.sv)) \
  $(CAVY_ROOT)/rtl/slice/cavy_slice.sv
TOP_HOOKS := $(CAVY_ROOT)/flow/top/plan.tcl $(CAVY_ROOT)/flow/top/report.tcl \
  $(CAVY_ROOT)/flow/common/report_stage.tcl

# the stock flow, one stage folder each
top_flow = $(PNR_FLOW) DESIGN_CONFIG=$(TOP_CONFIG) DESIGN_HOME=$(CAVY_ROOT) \
  PLATFORM_DIR=$(KIT_DIR) SLICE_VIEWS=$(SLICE_VIEWS) WORK_HOME=$(1) RESULTS_DIR=$(1) \
  LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects

top_report = PLATFORM_DIR=$(KIT_DIR) SLICE_VIEWS=$(SLICE_VIEWS) STAGE_ODB=$(1) \
  STAGE_SDC=$(TOP_SDC) STAGE_REPORTS=$(2) STAGE_TIMING=$(3) \
  $(PNR_RUN) $(CAVY_ROOT)/flow/top/report.tcl > $(2)/report.log 2>&1

top_picture = PLATFORM_DIR=$(KIT_DIR) SLICE_VIEWS=$(SLICE_VIEWS) PICTURE_DEF=$(1).def \
  PICTURE_PNG=$(1).png klayout -zz -r $(CAVY_ROOT)/flow/top/picture.py > $(1).picture.log 2>&1

top_def = $(call top_flow,$(1)) $(2).odb.def && mv $(1)/$(2).odb.def $(1)/$(2).def

.PHONY: top-synth top-floorplan top-place top-clean

# synthesis: netlist, its database and the outline
TOP_SYNTH := $(TOP_BUILD)/synth
top-synth: export SYNTH_TOP := cavy_rf
top-synth: export SYNTH_KIT := $(KIT_DIR)
top-synth: export SYNTH_OUT := $(TOP_SYNTH)
top-synth: export SYNTH_SDC := $(TOP_SDC)
top-synth: export SYNTH_RTL := $(TOP_RTL)
top-synth: export SYNTH_BLOCK := cavy_slice
top-synth: export SYNTH_BLOCK_LIB := $(SLICE_VIEWS)/cavy_slice_SS.lib
top-synth: slice-views
	@$(STAGE) $(TOP_SYNTH) '$(SYNTH_TOP_RUN) | $(PNR_FLOW)' '\
	  $(SYNTH_TOP_RUN) > $(TOP_SYNTH)/synth.log 2>&1 && \
	  cp $(SYNTH_TOP_NETLIST) $(TOP_SYNTH)/1_2_yosys.v && \
	  cp $(TOP_SDC) $(TOP_SYNTH)/1_2_yosys.sdc && \
	  $(call top_flow,$(TOP_SYNTH)) do-1_synth > $(TOP_SYNTH)/flow.log 2>&1 && \
	  $(call top_report,$(TOP_SYNTH)/1_synth.odb,$(TOP_SYNTH)/reports,0)' \
	  $(SLICE_VIEWS)/stamp $(KIT_DIR)/.stamp $(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) \
	  $(CAVY_ROOT)/tools/synth_top.tcl $(CAVY_ROOT)/tools/top.mk $(CAVY_ROOT)/tools/flow.mk \
	  $(CAVY_ROOT)/flow/top.mk $(CAVY_ROOT)/flow/top/outline.tcl $(TOP_HOOKS)

# floorplan: outline, scan flops, L2 regions, pins, slices and SRAMs, taps
# and power grid
TOP_FLOORPLAN := $(TOP_BUILD)/floorplan
top-floorplan: top-synth
	@$(STAGE) $(TOP_FLOORPLAN) '$(PNR_FLOW)' '\
	  cp $(TOP_SYNTH)/1_synth.odb $(TOP_SYNTH)/1_synth.sdc $(TOP_SYNTH)/outline.mk $(TOP_FLOORPLAN)/ && \
	  $(call top_flow,$(TOP_FLOORPLAN)) do-floorplan > $(TOP_FLOORPLAN)/flow.log 2>&1 && \
	  $(call top_def,$(TOP_FLOORPLAN),2_floorplan) >> $(TOP_FLOORPLAN)/flow.log 2>&1 && \
	  $(call top_report,$(TOP_FLOORPLAN)/2_floorplan.odb,$(TOP_FLOORPLAN)/reports,0) && \
	  $(call top_picture,$(TOP_FLOORPLAN)/2_floorplan)' \
	  $(TOP_SYNTH)/stamp $(TOP_CONFIG) $(CAVY_ROOT)/tools/flow.mk $(CAVY_ROOT)/flow/top/prepare.tcl \
	  $(CAVY_ROOT)/constraints/alu_edge_pins.tsv $(CAVY_ROOT)/flow/common/scan_swap.tcl \
	  $(CAVY_ROOT)/flow/top/floorplan.tcl $(CAVY_ROOT)/flow/top/l2_stages.tcl $(CAVY_ROOT)/flow/top/regions.tcl \
	  $(CAVY_ROOT)/flow/top/pins.tcl $(CAVY_ROOT)/flow/top/macros.tcl \
	  $(CAVY_ROOT)/flow/slice/taps.tcl $(CAVY_ROOT)/flow/top/pdn.tcl \
	  $(CAVY_ROOT)/flow/top/picture.py $(TOP_HOOKS)

# placement: global placement, repairs, detailed placement, picture
# The placed database is the one after timing repair (3_6), copied to 3_place.
TOP_PLACE := $(TOP_BUILD)/place
top-place: top-floorplan
	@$(STAGE) $(TOP_PLACE) '$(PNR_FLOW)' '\
	  cp $(TOP_FLOORPLAN)/2_floorplan.odb $(TOP_FLOORPLAN)/2_floorplan.sdc $(TOP_PLACE)/ && \
	  $(call top_flow,$(TOP_PLACE)) do-place do-3_6_place_repair_timing > $(TOP_PLACE)/flow.log 2>&1 && \
	  cp $(TOP_PLACE)/3_6_place_repair_timing.odb $(TOP_PLACE)/3_place.odb && \
	  $(call top_def,$(TOP_PLACE),3_place) >> $(TOP_PLACE)/flow.log 2>&1 && \
	  $(call top_report,$(TOP_PLACE)/3_place.odb,$(TOP_PLACE)/reports,1) && \
	  $(call top_picture,$(TOP_PLACE)/3_place)' \
	  $(TOP_FLOORPLAN)/stamp $(TOP_CONFIG) $(TOP_SDC) $(CAVY_ROOT)/tools/flow.mk \
	  $(CAVY_ROOT)/flow/top/prepare.tcl $(CAVY_ROOT)/flow/top/port_buffers.tcl $(CAVY_ROOT)/flow/top/placed.tcl \
	  $(CAVY_ROOT)/flow/top/picture.py $(TOP_HOOKS)

top-clean:
	rm -rf $(TOP_BUILD)
