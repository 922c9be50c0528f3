# REVISION's field bits inverted one at a time in a copy of the register block

REVISION_MUTANTS_DIR := $(BUILD)/revision-mutants
REVISION_MUTANTS_SOURCE := rtl/mbp_regs.v
REVISION_MUTANTS_COPY := $(REVISION_MUTANTS_DIR)/mbp_regs.v
REVISION_MUTANTS_TEST ?= tables

.PHONY: revision-mutants

# The bench run that reads REVISION must pass on the copy as written and fail on every mutant.
revision-mutants:
	@test -n "$(filter $(REVISION_MUTANTS_SOURCE),$(RTL))" || \
	    { echo "$(DESIGN_JSON) does not list $(REVISION_MUTANTS_SOURCE)" >&2; exit 1; }
	scripts/revision_mutants $(DESIGN_JSON) $(REVISION_MUTANTS_TEST) $(REVISION_MUTANTS_SOURCE) \
	    $(REVISION_MUTANTS_COPY) -- \
	    $(call SIM_RUN,$(patsubst $(REVISION_MUTANTS_SOURCE),$(REVISION_MUTANTS_COPY),$(RTL)))
