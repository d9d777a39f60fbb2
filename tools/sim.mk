# Simulator commands: the four-state runs
POPPY ?= poppy

.PHONY: xcheck bench-four-state

# no control output unknown after reset
xcheck:
	mkdir -p $(BUILD)/xcheck
	$(POPPY) sim -f tb/cavy_tb.f --top cavy_xcheck_tb --seed 1 --threads 2 \
	  > $(BUILD)/xcheck/xcheck.log 2>&1; status=$$?; tail -n 3 $(BUILD)/xcheck/xcheck.log; exit $$status

# the bench runs in four states
bench-four-state:
	mkdir -p $(BUILD)/bench-four-state
	@failed=0; for run in workload random1 random2 order buffer gm texture regs reset_core reset_fabric reset_reg; do \
	  $(POPPY) sim -f tb/cavy_tb.f --top cavy_tb --seed 1 --threads 2 +test=$$run +seed=1 +period_ns=0.7407 \
	    > $(BUILD)/bench-four-state/$$run.log 2>&1 || failed=1; \
	  tail -n 1 $(BUILD)/bench-four-state/$$run.log; done; exit $$failed

# every tool the build calls must be installed
.PHONY: tool-check
tool-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "tool-check: $$tool is not installed" >&2; exit 1; }; \
	done; echo "tool-check: gatesyn laypnr poppy eqcheck found"
