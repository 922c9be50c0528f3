# Murphi models of the design, checked with rumur
# make runs every model here; make variants runs the fault variants of the models, each of which must fail

BUILD := ../build/model
THREADS := 4
MODELS := $(basename $(wildcard *.m))

RUMUR := rumur
RUMUR_FLAGS := --threads $(THREADS) --pack-state off --deadlock-detection stuck
CC := cc
CFLAGS := -O2 -mcx16 -pthread
TIMEOUT := timeout 300

# model, name and constant changes of each fault variant
VARIANTS := pipeline:no_mirror_room:MIRROR_ENTRIES=1,FAULT=1 \
            pipeline:no_phase_rule:FAULT=2 \
            pipeline:mirror_last_of_run:FAULT=3 \
            conflation:no_move_blocker:FAULT=1 \
            conflation:no_mixed_blocker:FAULT=2 \
            conflation:change_appended:FAULT=3 \
            conflation:no_full_offer:FAULT=4 \
            conflation:implied_in_place:FAULT=5 \
            conflation:in_place_past_outright:FAULT=6

.SECONDARY:

.PHONY: all variants clean $(addprefix run-,$(MODELS))

all: $(addprefix run-,$(MODELS))

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# a time-out or a verifier without its pass line fails
$(addprefix run-,$(MODELS)): run-%: $(BUILD)/%
	@$(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	tail -n 4 $(BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: FAILED (exit $$status), see $(BUILD)/$*.log"; exit 1; fi

# A variant fails as expected only on an assertion or invariant, because a cover point that a fault
# makes unreachable also counts as an error.
variants: | $(BUILD)
	@failed=0; \
	for variant in $(VARIANTS); do \
	  model=$${variant%%:*}; rest=$${variant#*:}; \
	  name=$${rest%%:*}; changes=$${rest#*:}; \
	  base=$(BUILD)/$${model}_$$name; \
	  cp $$model.m $$base.m; \
	  for change in $$(echo $$changes | tr ',' ' '); do \
	    constant=$${change%%=*}; value=$${change#*=}; \
	    sed -i "s/^\( *$$constant:\).*/\1 $$value;/" $$base.m; \
	    grep -q "^ *$$constant: $$value;" $$base.m || { echo "$$model $$name: no constant $$constant"; exit 1; }; \
	  done; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m && \
	  $(CC) $(CFLAGS) -o $$base $$base.c || exit 1; \
	  $(TIMEOUT) $$base > $$base.log 2>&1; status=$$?; \
	  if [ $$status -ne 124 ] && grep -q "error(s) found" $$base.log && grep -q "failed" $$base.log; then \
	    echo "$$model $$name: fails as expected: $$(grep -m1 'failed' $$base.log)"; \
	  else \
	    echo "$$model $$name: NOT detected (exit $$status), see $$base.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)
