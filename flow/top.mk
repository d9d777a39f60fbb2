# cavy_rf stages: synthesis, floorplan, placement, clock tree, global and
# detailed route, and the final database with its GDS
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
TOP_HOOKS := $(CAVY_ROOT)/flow/top/plan.tcl $(CAVY_ROOT)/flow/top/report.tcl $(CAVY_ROOT)/tools/top_repair.tcl \
  $(CAVY_ROOT)/flow/common/report_stage.tcl

# the stock flow, one stage folder each
TOP_SLICE_GDS := $(SLICE_BUILD)/final/cavy_slice.gds
top_flow = $(TOP_PNR_FLOW) DESIGN_CONFIG=$(TOP_CONFIG) DESIGN_HOME=$(CAVY_ROOT) \
  PLATFORM_DIR=$(KIT_DIR) SLICE_VIEWS=$(SLICE_VIEWS) SLICE_GDS=$(TOP_SLICE_GDS) WORK_HOME=$(1) RESULTS_DIR=$(1) \
  LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects

# The fourth argument times a stage behind the clock tree, with wires from
# placement or from extraction, and the fifth names a corner other than SS.
top_report = PLATFORM_DIR=$(KIT_DIR) SLICE_VIEWS=$(SLICE_VIEWS) STAGE_ODB=$(1) \
  STAGE_SDC=$(TOP_SDC) STAGE_REPORTS=$(2) STAGE_TIMING=$(3) STAGE_TREE=$(4) STAGE_CORNER=$(or $(5),SS) \
  $(PNR_RUN) $(CAVY_ROOT)/flow/top/report.tcl > $(2)/report$(5).log 2>&1

top_picture = PLATFORM_DIR=$(KIT_DIR) SLICE_VIEWS=$(SLICE_VIEWS) PICTURE_DEF=$(1).def \
  PICTURE_PNG=$(1).png klayout -zz -r $(CAVY_ROOT)/flow/top/picture.py > $(1).picture.log 2>&1 && \
  test -s $(1).png

top_def = $(call top_flow,$(1)) $(2).odb.def && mv $(1)/$(2).odb.def $(1)/$(2).def

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-clean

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
	@$(STAGE) $(TOP_SYNTH) '$(SYNTH_TOP_RUN) | $(TOP_PNR_FLOW)' '\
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
	@$(STAGE) $(TOP_FLOORPLAN) '$(TOP_PNR_FLOW)' '\
	  cp $(TOP_SYNTH)/1_synth.odb $(TOP_SYNTH)/1_synth.sdc $(TOP_SYNTH)/outline.mk $(TOP_FLOORPLAN)/ && \
	  $(call top_flow,$(TOP_FLOORPLAN)) do-floorplan > $(TOP_FLOORPLAN)/flow.log 2>&1 && \
	  $(call top_def,$(TOP_FLOORPLAN),2_floorplan) >> $(TOP_FLOORPLAN)/flow.log 2>&1 && \
	  $(call top_report,$(TOP_FLOORPLAN)/2_floorplan.odb,$(TOP_FLOORPLAN)/reports,0) && \
	  $(call top_picture,$(TOP_FLOORPLAN)/2_floorplan)' \
	  $(TOP_SYNTH)/stamp $(TOP_CONFIG) $(CAVY_ROOT)/tools/flow.mk $(CAVY_ROOT)/flow/top/prepare.tcl \
	  $(CAVY_ROOT)/constraints/alu_edge_pins.tsv $(CAVY_ROOT)/flow/common/scan_swap.tcl \
	  $(CAVY_ROOT)/flow/top/floorplan.tcl $(CAVY_ROOT)/flow/top/l2_stages.tcl $(CAVY_ROOT)/flow/top/regions.tcl \
	  $(CAVY_ROOT)/flow/top/pins.tcl $(CAVY_ROOT)/flow/top/macros.tcl \
	  $(CAVY_ROOT)/flow/slice/taps.tcl $(CAVY_ROOT)/flow/top/pdn.tcl $(CAVY_ROOT)/flow/top/pdn_bridges.tcl \
	  $(CAVY_ROOT)/flow/top/picture.py $(TOP_HOOKS)

# placement: global placement, scan chains, repairs, detailed placement, picture
# The placed database is the one after timing repair (3_6), copied to 3_place.
TOP_PLACE := $(TOP_BUILD)/place
top-place: top-floorplan
	@$(STAGE) $(TOP_PLACE) '$(TOP_PNR_FLOW)' '\
	  cp $(TOP_FLOORPLAN)/2_floorplan.odb $(TOP_FLOORPLAN)/2_floorplan.sdc $(TOP_PLACE)/ && \
	  $(call top_flow,$(TOP_PLACE)) do-place do-3_6_place_repair_timing > $(TOP_PLACE)/flow.log 2>&1 && \
	  cp $(TOP_PLACE)/3_6_place_repair_timing.odb $(TOP_PLACE)/3_place.odb && \
	  $(call top_def,$(TOP_PLACE),3_place) >> $(TOP_PLACE)/flow.log 2>&1 && \
	  $(call top_report,$(TOP_PLACE)/3_place.odb,$(TOP_PLACE)/reports,1) && \
	  $(call top_picture,$(TOP_PLACE)/3_place)' \
	  $(TOP_FLOORPLAN)/stamp $(TOP_CONFIG) $(TOP_SDC) $(CAVY_ROOT)/tools/flow.mk \
	  $(CAVY_ROOT)/flow/top/prepare.tcl $(CAVY_ROOT)/flow/top/port_buffers.tcl $(CAVY_ROOT)/flow/top/placed.tcl \
	  $(CAVY_ROOT)/flow/top/place_sizing.tcl \
	  $(CAVY_ROOT)/flow/common/scan_stitch.tcl $(CAVY_ROOT)/flow/top/picture.py $(TOP_HOOKS)

# clock tree: SRAM clocks off the tree builder and back on the register
# tree, port budgets against the tree, setup and hold repair at both corners
TOP_CTS := $(TOP_BUILD)/cts
top-cts: top-place
	@$(STAGE) $(TOP_CTS) '$(TOP_PNR_FLOW)' '\
	  cp $(TOP_PLACE)/3_place.odb $(TOP_PLACE)/3_place.sdc $(TOP_CTS)/ && \
	  $(call top_flow,$(TOP_CTS)) do-cts > $(TOP_CTS)/flow.log 2>&1 && \
	  $(call top_def,$(TOP_CTS),4_cts) >> $(TOP_CTS)/flow.log 2>&1 && \
	  $(call top_report,$(TOP_CTS)/4_cts.odb,$(TOP_CTS)/reports,0,placement) && \
	  $(call top_report,$(TOP_CTS)/4_cts.odb,$(TOP_CTS)/reports,0,placement,FF) && \
	  $(call top_picture,$(TOP_CTS)/4_cts)' \
	  $(TOP_PLACE)/stamp $(TOP_CONFIG) $(TOP_SDC) $(CAVY_ROOT)/tools/flow.mk \
	  $(CAVY_ROOT)/flow/top/prepare.tcl $(CAVY_ROOT)/flow/top/cts.tcl $(CAVY_ROOT)/flow/top/cts_repair.tcl \
	  $(CAVY_ROOT)/flow/top/keep_regions.tcl $(CAVY_ROOT)/flow/top/picture.py $(TOP_HOOKS)

# global route: overflow by layer, congestion picture, timing on the routes,
# and the wire of each RTL signal group
TOP_GRT := $(TOP_BUILD)/grt
top-grt: top-cts
	@$(STAGE) $(TOP_GRT) '$(TOP_PNR_FLOW)' '\
	  cp $(TOP_CTS)/4_cts.odb $(TOP_CTS)/4_cts.sdc $(TOP_GRT)/ && \
	  $(call top_flow,$(TOP_GRT)) do-grt > $(TOP_GRT)/flow.log 2>&1 && \
	  $(call top_def,$(TOP_GRT),5_1_grt) >> $(TOP_GRT)/flow.log 2>&1 && \
	  $(call top_report,$(TOP_GRT)/5_1_grt.odb,$(TOP_GRT)/reports,0,) && \
	  python3 $(CAVY_ROOT)/flow/common/congestion_picture.py $(TOP_GRT)/reports/grt_gcells.csv \
	    $(TOP_GRT)/reports/grt_macros.csv $(TOP_GRT)/5_1_grt_congestion.png > $(TOP_GRT)/picture.log 2>&1 && \
	  SPAN_ODB=$(TOP_GRT)/5_1_grt.odb SPAN_OUT=$(TOP_GRT)/reports \
	    $(PNR_RUN) $(CAVY_ROOT)/flow/top/net_spans.tcl > $(TOP_GRT)/reports/net_spans.log 2>&1' \
	  $(TOP_CTS)/stamp $(TOP_CONFIG) $(TOP_SDC) $(CAVY_ROOT)/tools/flow.mk \
	  $(CAVY_ROOT)/flow/top/prepare.tcl $(CAVY_ROOT)/flow/top/grt.tcl $(CAVY_ROOT)/flow/top/grt_report.tcl \
	  $(CAVY_ROOT)/flow/common/congestion_picture.py $(CAVY_ROOT)/flow/top/net_spans.tcl $(TOP_HOOKS)

# detailed route and filler cells
# A global route with overflow goes on to detailed routing only while
# signoff/pending lists that overflow, so that the level still reaches GDS
# and a whole sign-off run. Such a route is dense with shorts, which
# extraction refuses (runs top-pass-1, top-split-3), so its stage report
# times it with placement wires and its final report is allowed to stop at
# extraction once the final DEF and netlist are written. Where the router
# leaves nets unrouted, the flow would stop before it writes the database,
# so a hook writes it and the stage goes on (top-local-1e).
TOP_ROUTE := $(TOP_BUILD)/route
TOP_OVERFLOW_LISTED = grep -q '^cavy_rf_route_overflow[[:space:]]' $(CAVY_ROOT)/signoff/pending
TOP_ROUTE_CLEAN = grep -qx "total_overflow 0" $(TOP_GRT)/reports/grt_overflow.txt
top-route: top-grt
	@grep -q '^total_overflow 0$$' $(TOP_GRT)/reports/grt_overflow.txt || $(TOP_OVERFLOW_LISTED) || \
	  { echo "top-route: global route overflows ($$(tail -n 1 $(TOP_GRT)/reports/grt_overflow.txt)), see $(TOP_GRT)/reports" >&2; exit 1; }
	@$(STAGE) $(TOP_ROUTE) '$(TOP_PNR_FLOW)' '\
	  wires=extracted; $(TOP_ROUTE_CLEAN) || wires=placement; \
	  cp $(TOP_GRT)/5_1_grt.odb $(TOP_GRT)/5_1_grt.sdc $(TOP_ROUTE)/ && \
	  { POST_DETAIL_ROUTE_TCL=$(CAVY_ROOT)/flow/top/route_unrouted.tcl \
	      $(call top_flow,$(TOP_ROUTE)) do-5_2_route > $(TOP_ROUTE)/flow.log 2>&1 || \
	    { ! $(TOP_ROUTE_CLEAN) && $(TOP_OVERFLOW_LISTED) && [ -f $(TOP_ROUTE)/5_2_route.odb ] && \
	      grep -q "Design has unrouted nets" $(TOP_ROUTE)/flow.log; }; } && \
	  $(call top_flow,$(TOP_ROUTE)) do-5_3_fillcell do-5_route do-5_route.sdc >> $(TOP_ROUTE)/flow.log 2>&1 && \
	  $(call top_def,$(TOP_ROUTE),5_route) >> $(TOP_ROUTE)/flow.log 2>&1 && \
	  $(call top_report,$(TOP_ROUTE)/5_route.odb,$(TOP_ROUTE)/reports,0,$$wires) && \
	  $(call top_picture,$(TOP_ROUTE)/5_route)' \
	  $(TOP_GRT)/stamp $(TOP_CONFIG) $(TOP_SDC) $(CAVY_ROOT)/tools/flow.mk $(TOP_HOOKS) \
	  $(CAVY_ROOT)/flow/top/route_unrouted.tcl

# final database, DEF, netlist and GDS
# The GDS takes in the slice's routed GDS and fails while there is none. The
# kit has no layout of the group memory SRAM, so its cell stays empty.
TOP_FINAL := $(TOP_BUILD)/final
top-final: top-route
	@$(STAGE) $(TOP_FINAL) '$(TOP_PNR_FLOW)' '\
	  cp $(TOP_ROUTE)/5_route.odb $(TOP_ROUTE)/5_route.sdc $(TOP_FINAL)/ && \
	  { $(call top_flow,$(TOP_FINAL)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(TOP_FINAL)/flow.log 2>&1 || \
	    { ! $(TOP_ROUTE_CLEAN) && grep -q RCX-0577 $(TOP_FINAL)/flow.log $(TOP_FINAL)/logs/6_report.log && \
	      [ -f $(TOP_FINAL)/6_final.def ] && [ -f $(TOP_FINAL)/6_final.v ] && \
	      echo "top-final: extraction refused the routed layout; DEF and netlist written" >> $(TOP_FINAL)/flow.log; }; } && \
	  cp $(TOP_FINAL)/6_final.def $(TOP_FINAL)/cavy_rf.def && \
	  cp $(TOP_FINAL)/6_final.v $(TOP_FINAL)/cavy_rf.v' \
	  $(TOP_ROUTE)/stamp $(TOP_CONFIG) $(TOP_SDC) $(CAVY_ROOT)/tools/flow.mk
	@$(STAGE) $(TOP_FINAL)/merge '$(TOP_PNR_FLOW)' '\
	  $(call top_flow,$(TOP_FINAL)) do-gds > $(TOP_FINAL)/merge/flow.log 2>&1 && \
	  cp $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/cavy_rf.gds' \
	  $(TOP_FINAL)/stamp $(TOP_SLICE_GDS) $(KIT_DIR)/.stamp $(TOP_CONFIG)

top-clean:
	rm -rf $(TOP_BUILD)
