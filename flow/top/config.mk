# cavy_rf: place and route settings
# flow/top.mk gives DESIGN_HOME (the repository root), PLATFORM_DIR (the kit
# copy of scripts/setup_kit.sh) and SLICE_VIEWS (the slice's views).

export DESIGN_NAME = cavy_rf
export DESIGN_NICKNAME = cavy_rf
export PLATFORM = asap7

# cells, macros and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/cavy_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(SLICE_VIEWS)/cavy_slice_SS.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(SLICE_VIEWS)/cavy_slice_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(SLICE_VIEWS)/cavy_slice_FF.lib
export SDC_FILE = $(DESIGN_HOME)/constraints/cavy_rf.func.sdc

# synthesis database and outline
export POST_SYNTH_TCL = $(DESIGN_HOME)/flow/top/outline.tcl

# floorplan
-include $(RESULTS_DIR)/outline.mk
export PRE_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/top/prepare.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/top/floorplan.tcl
export IO_CONSTRAINTS = $(DESIGN_HOME)/flow/top/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/flow/top/macros.tcl
export MACRO_PLACE_HALO = 1 1
export TAPCELL_TCL = $(DESIGN_HOME)/flow/slice/taps.tcl
export PDN_TCL = $(DESIGN_HOME)/flow/top/pdn.tcl
export POST_PDN_TCL = $(DESIGN_HOME)/flow/top/pdn_bridges.tcl

# routing layers
# The top routes up to M7 and owns M6 and M7 over the slices.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
# Timing-driven global placement weights the nets by slack. Its own repair
# passes buffered the long strip nets before the cells had spread, and left
# chains of small buffers along them, so it keeps none of their changes.
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/flow/top/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/flow/top/placed.tcl
export PRE_RESIZE_TCL = $(DESIGN_HOME)/flow/top/prepare.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_HOME)/flow/top/place_sizing.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_HOME)/flow/top/prepare.tcl

# clock tree
# The SRAM clock pins leave the tree builder and join the register tree
# afterwards, and the repair runs in the hook, once the SDC sees the tree.
# The flow unsets SDC_FILE before the hook, so the path goes under a name of
# its own.
export CAVY_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(DESIGN_HOME)/flow/top/cts.tcl
export POST_CTS_TCL = $(DESIGN_HOME)/flow/top/cts_repair.tcl
# The layout tool's own tree settings come from tools/top.mk.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} $(TOP_CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5
export CAVY_SRAM_HOLD_MARGIN = 10

# global route
# The repair after global route is skipped, since the clock is missed by far
# (see the run records), and overflow is reported rather than fatal, so that
# the congestion can be judged. Detailed routing refuses any overflow.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/top/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/top/grt_report.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1

# final GDS
# flow/top.mk gives SLICE_GDS, the slice's routed GDS.
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram_256x64
