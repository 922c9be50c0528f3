# CONTROL bit 1 and ECO level 1 of release 1.2, mutated one line at a time in copies of the RTL

IMPLIED_MUTANTS_DIR := $(BUILD)/implied-mutants
IMPLIED_MUTANTS_LIST := tests/cases/implied_only_mutants.txt
IMPLIED_MUTANTS_SOURCES := rtl/mbp_regs.v rtl/mbp_conflate.v
IMPLIED_MUTANTS_COPIES := $(addprefix $(IMPLIED_MUTANTS_DIR)/,$(notdir $(IMPLIED_MUTANTS_SOURCES)))
IMPLIED_MUTANTS_TESTS ?= conflation tables

.PHONY: implied-mutants

# The base revision elaborates none of these lines (its register block and top take the branches
# without conflation, and ECO_LEVEL's base value is not mutated), so every mutant would survive there
# by construction and the check is refused rather than run.
ifeq ($(REVISION),final)
implied-mutants:
	@test "$(words $(filter $(IMPLIED_MUTANTS_SOURCES),$(RTL)))" -eq "$(words $(IMPLIED_MUTANTS_SOURCES))" || \
	    { echo "$(DESIGN_JSON) does not list every one of $(IMPLIED_MUTANTS_SOURCES)" >&2; exit 1; }
	scripts/implied_mutants $(DESIGN_JSON) $(IMPLIED_MUTANTS_LIST) $(IMPLIED_MUTANTS_DIR) \
	    "$(IMPLIED_MUTANTS_TESTS)" -- \
	    $(call SIM_RUN,$(foreach file,$(RTL),$(if $(filter $(file),$(IMPLIED_MUTANTS_SOURCES)),$(IMPLIED_MUTANTS_DIR)/$(notdir $(file)),$(file))))
else
implied-mutants:
	@echo "implied-mutants applies to the final revision (REVISION=final); the $(REVISION) revision has no CONTROL bit 1" >&2
	@exit 1
endif

# Implied replacements under CONTROL bit 1 in the stalls test's random phase, counted by a probe
# bound into the conflation buffer (tests/implied_probe.sv), one run for each seed. The directed
# conflation test makes such replacements, so IMPLIED_PROBE_TEST=+test=conflation shows that the
# probe sees them.
IMPLIED_PROBE_DIR := $(BUILD)/implied-probe
IMPLIED_PROBE_TEST ?= +test=stalls +implied_only
IMPLIED_PROBE_SEEDS ?= 2

.PHONY: implied-probe

ifeq ($(REVISION),final)
implied-probe:
	scripts/implied_probe $(DESIGN_JSON) $(IMPLIED_PROBE_DIR) "$(IMPLIED_PROBE_TEST)" "$(IMPLIED_PROBE_SEEDS)" -- \
	    $(call SIM_RUN,$(RTL) tests/implied_probe.sv)
else
implied-probe:
	@echo "implied-probe applies to the final revision (REVISION=final); the $(REVISION) revision has no conflation buffer" >&2
	@exit 1
endif
