# Tool commands of the Cavy-RF top flow
# Included by flow/top.mk after tools/flow.mk.

# synthesis with the slices as black boxes
# The caller sets SYNTH_TOP, SYNTH_KIT, SYNTH_OUT, SYNTH_SDC, SYNTH_RTL,
# SYNTH_BLOCK and SYNTH_BLOCK_LIB.
SYNTH_TOP_RUN = $(GATESYN) $(TOOLS_DIR)/synth_top.tcl
SYNTH_TOP_NETLIST = $(SYNTH_OUT)/$(SYNTH_TOP).v

# place and route settings of the layout tool for the top
# Its timing repair gives up on a miss of over a tenth of the period, when 1%
# of period is worth only 1% of area. The top's miss comes from wires across
# the strip, so speed is priced higher and the reachable ends are closed too.
TOP_PNR_SETTINGS = PNR_AREA_PER_PERIOD=20 PNR_CLOSE_REACHABLE=1
