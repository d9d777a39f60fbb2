# Murphi models of the clause protocol and the sequencer pipeline

RUMUR ?= rumur
THREADS ?= 4
TIME_LIMIT ?= 300
ROW_GUARD ?= true

BUILD := ../build/model/$(if $(filter true,$(ROW_GUARD)),guarded,spec)
MODELS := cavy_messages cavy_pipeline
CHECKERS := $(addprefix $(BUILD)/,$(MODELS))

# The pipeline always has a clock edge to take, so a stuck pipeline shows up
# as a state that only leads back to itself.
deadlock_cavy_messages := stuck
deadlock_cavy_pipeline := stuttering

.PHONY: model deps clean

model: $(CHECKERS)
	@status=0; \
	for m in $(MODELS); do \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) $(BUILD)/$$m > $(BUILD)/$$m.log 2>&1; rc=$$?; \
	  secs=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$$m.log); \
	  if [ $$rc -eq 124 ]; then \
	    echo "$$m: FAIL, still running after $(TIME_LIMIT) s"; status=1; \
	  elif [ $$rc -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$$m.log; then \
	    why=$$(grep -A2 'error trace for' $(BUILD)/$$m.log | sed -n '3s/^[[:space:]]*//p'); \
	    echo "$$m: FAIL, $$why, $$states in $$secs s, trace in $(BUILD)/$$m.log"; status=1; \
	  else \
	    echo "$$m: pass, $$states in $$secs s"; \
	  fi; \
	done; \
	exit $$status

$(CHECKERS): $(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(CHECKERS:=.c): $(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --pack-state off --deadlock-detection $(deadlock_$*) --output $@ $<

$(CHECKERS:=.m): $(BUILD)/%.m: %.m | $(BUILD)
	sed 's/^  ROW_GUARD: .*;/  ROW_GUARD: $(ROW_GUARD);/' $< > $@

$(BUILD):
	mkdir -p $@

deps:
	command -v $(RUMUR) > /dev/null || (apt-get update && apt-get install -y rumur)

clean:
	rm -rf ../build/model/spec ../build/model/guarded
