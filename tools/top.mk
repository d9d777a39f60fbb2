# Tool commands of the Cavy-RF top flow
# Included by flow/top.mk after tools/flow.mk.

# synthesis with the slices as black boxes
# The caller sets SYNTH_TOP, SYNTH_KIT, SYNTH_OUT, SYNTH_SDC, SYNTH_RTL,
# SYNTH_BLOCK and SYNTH_BLOCK_LIB.
SYNTH_TOP_RUN = $(GATESYN) $(TOOLS_DIR)/synth_top.tcl
SYNTH_TOP_NETLIST = $(SYNTH_OUT)/$(SYNTH_TOP).v
