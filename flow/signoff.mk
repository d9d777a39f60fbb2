# Sign-off of both levels: the flow to GDS, the sign-off command at each
# level, one after the other, and then the project's own checks of the
# targets that the command does not measure. Included from the Makefile,
# after flow/checks.mk and the definition of pending_ok.

SIGNOFF_RUNS := $(CAVY_ROOT)/build/signoff

# The own checks read the final databases (CHECK_*_FINAL_DB in
# flow/checks.mk), and the sign-off runs' netlists, parasitics and reports.
SIGNOFF_CHECK_SETTINGS = SCAN_SLICE_DB=$(CHECK_SLICE_FINAL_DB) SCAN_TOP_DB=$(CHECK_TOP_FINAL_DB) \
  CLOCK_TOP_DB=$(CHECK_TOP_FINAL_DB) CLOCK_TOP_SPEF=$(SIGNOFF_RUNS)/cavy_rf/parasitics/SS.spef \
  IR_SLICE_REPORT=$(SIGNOFF_RUNS)/cavy_slice/report.json IR_TOP_REPORT=$(SIGNOFF_RUNS)/cavy_rf/report.json

# own checks by their keys in signoff/pending
SIGNOFF_OWN_CHECKS := scan_shift_cavy_slice:scan-shift-slice scan_shift_cavy_rf:scan-shift-top \
  floorplan_final:check-floorplan-final clock_pins:check-clock-pins ir_sum:check-ir-sum \
  flat_timing:flat-timing four_state:xcheck metal_space:check-metal-space

.PHONY: signoff signoff-build signoff-runs signoff-checks

# Each step runs even when one before it failed, so that one run shows
# every miss. The whole runs go one at a time, since each needs most of
# the machine's memory.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-build || status=1; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: every level and own check passes or is pending"; \
	else echo "signoff: FAIL"; fi; exit $$status

signoff-build:
	$(MAKE) --no-print-directory kit
	$(MAKE) --no-print-directory slice-final
	$(MAKE) --no-print-directory top-final

signoff-runs:
	@status=0; \
	signoff run signoff/cavy_slice.toml || status=1; \
	signoff run signoff/cavy_rf.toml || status=1; \
	exit $$status

signoff-checks:
	@status=0; \
	for entry in $(SIGNOFF_OWN_CHECKS); do \
	  key=$${entry%%:*}; target=$${entry#*:}; \
	  echo "== $$key ($$target)"; \
	  $(call pending_ok,$$key,$(MAKE) --no-print-directory $$target $(SIGNOFF_CHECK_SETTINGS)) || status=1; \
	done; exit $$status
