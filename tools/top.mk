# Tool commands of the Cavy-RF top flow
# Included by flow/top.mk after tools/flow.mk.

# synthesis with the slices as black boxes
# The caller sets SYNTH_TOP, SYNTH_KIT, SYNTH_OUT, SYNTH_SDC, SYNTH_RTL,
# SYNTH_BLOCK and SYNTH_BLOCK_LIB.
SYNTH_TOP_RUN = $(GATESYN) $(TOOLS_DIR)/synth_top.tcl
SYNTH_TOP_NETLIST = $(SYNTH_OUT)/$(SYNTH_TOP).v

# place and route at the top
# flow/top/prepare.tcl sources the repair settings of the layout tool.
TOP_REPAIR_TCL := $(TOOLS_DIR)/top_repair.tcl

# clock trees without skew on purpose
# laypnr keeps back about 60 ps of a tree's -max_skew for routing (CTS-0911).
# Under the former limit of 25 ps nothing was left, and the tree builder then
# skewed clk_core by 98 ps on purpose. With 0 it skews nothing on purpose,
# and repair_timing keeps the tree.
TOP_CTS_TOOL_ARGS = -max_skew 0
TOP_PNR_FLOW = $(PNR_FLOW) TOP_REPAIR_TCL=$(TOP_REPAIR_TCL) TOP_CTS_TOOL_ARGS="$(TOP_CTS_TOOL_ARGS)"
