# Base netlist against the RTL of the freeze, taken from git at run time, and against an altered copy

# The base RTL was frozen at 9f5a81e and changed once since, when release 1.1 added the REVISION
# register (9381090). The outline stays the one of the freeze.
FROZEN_COMMIT := 9381090
FROZEN_DIR := $(BUILD)/equiv-frozen
FROZEN_SOURCE := $(FROZEN_DIR)/source
FROZEN_BROKEN := $(FROZEN_DIR)/broken
FROZEN_DESIGN = git show $(FROZEN_COMMIT):designs/$(DESIGN).json
FROZEN_FILES = $(shell $(FROZEN_DESIGN) | python3 scripts/design_field.py /dev/stdin files)
FROZEN_DEFINES = $(shell $(FROZEN_DESIGN) | python3 scripts/design_field.py --optional /dev/stdin defines)

.PHONY: equiv-frozen equiv-frozen-broken base-unchanged

# From release 1.2 on the base revision is left as release 1.1 signed it: its ECO's DEF must be
# byte-equal to the one that the release 1.1 record gives.
RELEASE_1_1_BASE_SHA256 := 0acf13cce2f579fbf2cd5a191c281245f6472ade43eea431765001ab6e9b3456

ifeq ($(REVISION),base)

# The sources are extracted on every call, so that the stamp follows their content.
equiv-frozen: synth
	@test -n "$(FROZEN_FILES)" || { echo "no RTL listed at commit $(FROZEN_COMMIT)" >&2; exit 1; }
	rm -rf $(FROZEN_SOURCE)
	mkdir -p $(FROZEN_SOURCE)
	git archive -o $(FROZEN_DIR)/source.tar $(FROZEN_COMMIT) $(FROZEN_FILES)
	tar -xf $(FROZEN_DIR)/source.tar -C $(FROZEN_SOURCE)
	$(HASHRUN) -k "$(EQUIV_VERSION)" -l $(FROZEN_DIR)/run.log $(FROZEN_DIR)/check.sha256 \
	    $(FROZEN_SOURCE) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_SCRIPT) -- \
	    $(call EQUIV_RUN,$(addprefix $(FROZEN_SOURCE)/,$(FROZEN_FILES)),$(FROZEN_DEFINES)) \
	    $(FROZEN_DIR)/run $(SYNTH_NETLIST) $(SYNTH_DIR)/stages "$(CLOCKS)"

# The frozen register block with one more bit in its ID word must be found different, with a
# counterexample and not for want of an answer.
equiv-frozen-broken: synth
	@test -n "$(FROZEN_FILES)" || { echo "no RTL listed at commit $(FROZEN_COMMIT)" >&2; exit 1; }
	rm -rf $(FROZEN_BROKEN)
	mkdir -p $(FROZEN_BROKEN)/source
	git archive -o $(FROZEN_BROKEN)/source.tar $(FROZEN_COMMIT) $(FROZEN_FILES)
	tar -xf $(FROZEN_BROKEN)/source.tar -C $(FROZEN_BROKEN)/source
	perl -pi -e "s/assign id_word = 32'h59420000 \| DEPTH;/assign id_word = 32'h59420100 | DEPTH;/" \
	    $(FROZEN_BROKEN)/source/rtl/mbp_regs.v
	grep -q "assign id_word = 32'h59420100 | DEPTH;" $(FROZEN_BROKEN)/source/rtl/mbp_regs.v
	status=0; $(call EQUIV_RUN,$(addprefix $(FROZEN_BROKEN)/source/,$(FROZEN_FILES)),$(FROZEN_DEFINES)) \
	    $(FROZEN_BROKEN)/run $(SYNTH_NETLIST) $(SYNTH_DIR)/stages "$(CLOCKS)" \
	    > $(FROZEN_BROKEN)/run.log 2>&1 || status=$$?; \
	    grep -E '$(EQUIV_VERDICT)' $(FROZEN_BROKEN)/run.log | tail -n 1; \
	    if test $$status -eq $(EQUIV_DIFFERENT_STATUS) && grep -qE '$(EQUIV_DIFFERENT)' $(FROZEN_BROKEN)/run.log; then \
	        echo "altered frozen RTL: found different as it must be"; \
	    else \
	        echo "the altered frozen RTL was not found different (status $$status, log in $(FROZEN_BROKEN)/run.log)" >&2; \
	        exit 1; \
	    fi

base-unchanged: eco
	echo "$(RELEASE_1_1_BASE_SHA256)  $(ECO_DIR)/final.def" | sha256sum --check --strict || \
	    { echo "the base layout is not release 1.1's" >&2; exit 1; }

else

base-unchanged equiv-frozen equiv-frozen-broken:
	@echo "$@ compares the base revision's netlist with the RTL of the freeze; run it with REVISION=base" >&2
	@exit 1

endif
