# cavy_slice place and route settings
# DESIGN_HOME (the repository root) and PLATFORM_DIR (the kit copy that
# scripts/setup_kit.sh builds) come from flow/slice.mk.

export DESIGN_NAME = cavy_slice
export DESIGN_NICKNAME = cavy_slice
export PLATFORM = asap7

# cells and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SDC_FILE = $(DESIGN_HOME)/constraints/cavy_slice.func.sdc

# synthesis database and outline
export POST_SYNTH_TCL = $(DESIGN_HOME)/flow/slice/outline.tcl

# floorplan
-include $(RESULTS_DIR)/outline.mk
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/common/scan_swap.tcl
export IO_CONSTRAINTS = $(DESIGN_HOME)/flow/slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/flow/slice/macros.tcl
# The rows stop 2.16 um from the SRAMs (flow/slice/taps.tcl). The soft halo
# reaches 6.48 um, so global placement keeps the band beside each column
# sparse: packed to the column edge, the cells there left the wires that pass
# along it no tracks between the SRAM pin wires, and nets were routed up to
# four times their span (run slice-edge-1).
export MACRO_PLACE_HALO = 6.48 6.48
export TAPCELL_TCL = $(DESIGN_HOME)/flow/slice/taps.tcl
export PDN_TCL = $(DESIGN_HOME)/flow/slice/pdn.tcl

# routing layers
# M6 and above belong to the top.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.05
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/flow/slice/place.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/flow/slice/scan_ports.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_HOME)/flow/common/place_repair.tcl

# clock tree
# The SRAM clock pins leave the tree builder and join the register tree
# afterwards; the repair runs in the hook, after the SDC sees the tree.
export CAVY_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(DESIGN_HOME)/flow/slice/cts.tcl
export POST_CTS_TCL = $(DESIGN_HOME)/flow/slice/cts_repair.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5
export CAVY_SRAM_HOLD_MARGIN = 10

# global route
# Overflow is reported, not fatal, so that the detailed router judges it.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/slice/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/slice/grt_report.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 0

# detailed route
# The router is held to the slice's own layers, since M6 and above belong
# to the top.
export DETAILED_ROUTE_ARGS = -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1 \
  -drc_report_iter_step 5
