# Equivalence checking of a level's netlist with its RTL (tools/equiv.sh)
# Included by flow/checks.mk after tools/flow.mk. The caller sets EQUIV_DIR,
# EQUIV_TOP, EQUIV_RTL, EQUIV_BLACKBOXES, EQUIV_DB, EQUIV_STAGES and
# EQUIV_CLOCKS.

EQCHECK ?= eqcheck
EQUIV_BUDGET_S ?= 3600
EQUIV_THREADS ?= $(NUM_CORES)

# Slow corner cells of the three flavours and the SRAM, as in synthesis
EQUIV_LIB_DIR = $(KIT_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(EQUIV_LIB_DIR)/fakeram_256x64.lib

EQUIV_RUN = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQUIV_LIBS="$(strip $(EQUIV_LIBS))" \
  EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_PNR_RUN="$(PNR_RUN)" \
  $(TOOLS_DIR)/equiv.sh
