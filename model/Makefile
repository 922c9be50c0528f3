# Murphi models of the design, checked with rumur
# make runs every model here; make variants runs the pipeline model's fault variants, each of which must fail

BUILD := ../build/model
THREADS := 4
MODELS := $(basename $(wildcard *.m))

RUMUR := rumur
RUMUR_FLAGS := --threads $(THREADS) --pack-state off --deadlock-detection stuck
CC := cc
CFLAGS := -O2 -mcx16 -pthread
TIMEOUT := timeout 300

# name and constant changes of each fault variant of pipeline.m
VARIANTS := no_mirror_room:MIRROR_ENTRIES=1,FAULT=1 \
            no_phase_rule:FAULT=2 \
            mirror_last_of_run:FAULT=3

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

variants: | $(BUILD)
	@failed=0; \
	for variant in $(VARIANTS); do \
	  name=$${variant%%:*}; \
	  source=$(BUILD)/pipeline_$$name.m; \
	  cp pipeline.m $$source; \
	  for change in $$(echo $${variant#*:} | tr ',' ' '); do \
	    constant=$${change%%=*}; value=$${change#*=}; \
	    sed -i "s/^\( *$$constant:\).*/\1 $$value;/" $$source; \
	    grep -q "^ *$$constant: $$value;" $$source || { echo "$$name: no constant $$constant"; exit 1; }; \
	  done; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/pipeline_$$name.c $$source && \
	  $(CC) $(CFLAGS) -o $(BUILD)/pipeline_$$name $(BUILD)/pipeline_$$name.c || exit 1; \
	  $(TIMEOUT) $(BUILD)/pipeline_$$name > $(BUILD)/pipeline_$$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 124 ] && grep -q "error(s) found" $(BUILD)/pipeline_$$name.log; then \
	    echo "$$name: fails as expected: $$(grep -m1 'failed' $(BUILD)/pipeline_$$name.log)"; \
	  else \
	    echo "$$name: NOT detected (exit $$status), see $(BUILD)/pipeline_$$name.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)
