# Murphi models of the design, checked with rumur
# make runs every model here; make variants runs the fault variants of the models, each of which must fail

BUILD := ../build/model
THREADS := 3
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
            conflation:in_place_past_outright:FAULT=6 \
            conflation:implied_only_full_offer:FAULT=7 \
            conflation:implied_only_ignored:FAULT=8

comma := ,
field = $(word $(2),$(subst :, ,$(1)))
VARIANT_NAMES := $(foreach variant,$(VARIANTS),$(call field,$(variant),1)_$(call field,$(variant),2))

MODEL_VERIFIERS := $(addprefix $(BUILD)/,$(MODELS))
VARIANT_VERIFIERS := $(addprefix $(BUILD)/,$(VARIANT_NAMES))

.SECONDARY:
.DELETE_ON_ERROR:

.PHONY: all variants clean $(addprefix run-,$(MODELS) $(VARIANT_NAMES))

# Each compile of a verifier takes one thread for minutes, and each run takes THREADS threads for
# seconds to a few minutes. We compile THREADS verifiers at a time and then run them one after
# another, so the models never keep more than THREADS threads busy.
all:
	$(MAKE) -j $(THREADS) $(MODEL_VERIFIERS)
	$(MAKE) -j 1 -k $(addprefix run-,$(MODELS))

variants:
	$(MAKE) -j $(THREADS) $(VARIANT_VERIFIERS)
	$(MAKE) -j 1 -k $(addprefix run-,$(VARIANT_NAMES))

$(BUILD):
	mkdir -p $@

# Variant sources
define variant_source
$(BUILD)/$(1)_$(2).m: $(1).m Makefile
$(BUILD)/$(1)_$(2).m: CHANGES := $(subst $(comma), ,$(3))
endef
$(foreach variant,$(VARIANTS),$(eval $(call variant_source,$(call field,$(variant),1),$(call field,$(variant),2),$(call field,$(variant),3))))

$(addsuffix .m,$(VARIANT_VERIFIERS)): | $(BUILD)
	cp $< $@.tmp
	for change in $(CHANGES); do \
	  constant=$${change%%=*}; value=$${change#*=}; \
	  sed -i "s/^\( *$$constant:\).*/\1 $$value;/" $@.tmp; \
	  grep -q "^ *$$constant: $$value;" $@.tmp || { echo "$@: no constant $$constant"; exit 1; }; \
	done
	mv $@.tmp $@

# Verifiers
$(addsuffix .c,$(MODEL_VERIFIERS)): $(BUILD)/%.c: %.m Makefile | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(addsuffix .c,$(VARIANT_VERIFIERS)): $(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_VERIFIERS) $(VARIANT_VERIFIERS): %: %.c
	$(CC) $(CFLAGS) -o $@ $<

# a time-out or a verifier without its pass line fails
$(addprefix run-,$(MODELS)): run-%: $(BUILD)/%
	@$(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	tail -n 4 $(BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: FAILED (exit $$status), see $(BUILD)/$*.log"; exit 1; fi

# A variant fails as expected only on an assertion or invariant, because a cover point that a fault
# makes unreachable also counts as an error.
$(addprefix run-,$(VARIANT_NAMES)): run-%: $(BUILD)/%
	@$(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 124 ] && grep -q "error(s) found" $(BUILD)/$*.log && grep -q "failed" $(BUILD)/$*.log; then \
	  echo "$*: fails as expected: $$(grep -m1 'failed' $(BUILD)/$*.log)"; \
	else \
	  echo "$*: NOT detected (exit $$status), see $(BUILD)/$*.log"; exit 1; fi

clean:
	rm -rf $(BUILD)
