# Read data taken one cycle late, in a copy of the RTL: the bench must fail there and pass on the RTL as written

LATE_READ_DIR := $(BUILD)/late-read
LATE_READ_EDITS := tests/cases/late_table_read.txt
LATE_READ_SOURCES := rtl/mbp_walker.v
LATE_READ_TEST ?= tables
LATE_READ_RTL = $(foreach file,$(RTL),$(if $(filter $(file),$(LATE_READ_SOURCES)),$(1)/$(notdir $(file)),$(file)))

# Release 1.2's models invert read data only at a write or an idle edge of the macro clock, which
# the clock gates no longer give, so with them the late read must go unseen and the check fail.
LATE_READ_RELEASE := e31b8cd
LATE_READ_BROKEN := $(LATE_READ_DIR)/release-1.2
LATE_READ_MACROS := $(notdir $(wildcard sim/fakeram*.v))
LATE_READ_BROKEN_MODELS := $(filter-out $(addprefix sim/,$(LATE_READ_MACROS)),$(SIM_MODELS)) \
	$(addprefix $(LATE_READ_BROKEN)/models/,$(LATE_READ_MACROS))

.PHONY: late-read late-read-broken

late-read:
	scripts/late_read $(DESIGN_JSON) $(LATE_READ_EDITS) $(LATE_READ_DIR) $(LATE_READ_TEST) -- \
	    $(call SIM_RUN,$(call LATE_READ_RTL,$(LATE_READ_DIR)))

late-read-broken: SIM_MODELS = $(LATE_READ_BROKEN_MODELS)
late-read-broken:
	mkdir -p $(LATE_READ_BROKEN)/models
	for model in $(LATE_READ_MACROS); do \
	    git show $(LATE_READ_RELEASE):sim/$$model > $(LATE_READ_BROKEN)/models/$$model || exit 1; \
	done
	status=0; scripts/late_read $(DESIGN_JSON) $(LATE_READ_EDITS) $(LATE_READ_BROKEN) $(LATE_READ_TEST) -- \
	    $(call SIM_RUN,$(call LATE_READ_RTL,$(LATE_READ_BROKEN))) > $(LATE_READ_BROKEN)/check.log 2>&1 || status=$$?; \
	    grep -E '^(run|written|late|LATE)' $(LATE_READ_BROKEN)/check.log; \
	    test $$status -eq 1 && grep -qx 'LATE READ FAIL: the run passes on the copy that takes read data late' \
	    $(LATE_READ_BROKEN)/check.log || \
	    { echo "late_read did not miss the late read with release 1.2's models (status $$status)" >&2; exit 1; }
