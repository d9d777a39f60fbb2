# Tool commands and tool variables of the Cavy-RF flow
# Included by flow/slice.mk. Nothing outside tools/ names the tools.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

GATESYN ?= gatesyn
LAYPNR ?= laypnr
LAYPNR_EXE := $(shell command -v $(LAYPNR))

# synthesis
# The caller sets SYNTH_TOP, SYNTH_KIT, SYNTH_OUT, SYNTH_SDC and SYNTH_RTL.
SYNTH_RUN = $(GATESYN) $(TOOLS_DIR)/synth.tcl
SYNTH_NETLIST_FILES = $(SYNTH_OUT)/$(SYNTH_TOP).v

# place and route: the stock flow on the layout tool
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line: the platform's own, flops without a scan twin, and latches.
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(LAYPNR_EXE) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(PNR_DONT_USE)"

# one script in a session of the layout tool
PNR_RUN = $(LAYPNR) -exit -no_init -threads $(NUM_CORES)
