# Base netlist against the RTL of the freeze, taken from git at run time, and against an altered copy

# The base RTL was frozen at 9f5a81e and changed three times since: release 1.1 added the REVISION
# register (9381090), release 1.3 the macro clock gates (9c931fd), and release 1.5 mended FABRIC_STATUS
# after an AHB-Lite reset and the walker's early dependency read (8ed8a55). Each change was a repair
# or an addition that the requirements asked for in both revisions. The outline stays the one of the
# freeze.
FROZEN_COMMIT := 8ed8a55
FROZEN_DIR := $(BUILD)/equiv-frozen
FROZEN_SOURCE := $(FROZEN_DIR)/source
FROZEN_BROKEN := $(FROZEN_DIR)/broken
FROZEN_DESIGN = git show $(FROZEN_COMMIT):designs/$(DESIGN).json
FROZEN_FILES = $(shell $(FROZEN_DESIGN) | python3 scripts/design_field.py /dev/stdin files)
FROZEN_DEFINES = $(shell $(FROZEN_DESIGN) | python3 scripts/design_field.py --optional /dev/stdin defines)

.PHONY: equiv-frozen equiv-frozen-broken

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

# The frozen AHB-Lite slave with one more bit in its FABRIC_STATUS word must be found different,
# with a counterexample and not for want of an answer. The same bit in the core's ID word, which
# reaches the port only through the crossing, ended without an answer on the netlist of release 1.3.
equiv-frozen-broken: synth
	@test -n "$(FROZEN_FILES)" || { echo "no RTL listed at commit $(FROZEN_COMMIT)" >&2; exit 1; }
	rm -rf $(FROZEN_BROKEN)
	mkdir -p $(FROZEN_BROKEN)/source
	git archive -o $(FROZEN_BROKEN)/source.tar $(FROZEN_COMMIT) $(FROZEN_FILES)
	tar -xf $(FROZEN_BROKEN)/source.tar -C $(FROZEN_BROKEN)/source
	perl -pi -e "s/assign status_word = \{22'd0, /assign status_word = {22'd1, /" $(FROZEN_BROKEN)/source/rtl/mbp_ahb.v
	grep -q "assign status_word = {22'd1, " $(FROZEN_BROKEN)/source/rtl/mbp_ahb.v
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

else

equiv-frozen equiv-frozen-broken:
	@echo "$@ compares the base revision's netlist with the RTL of the freeze; run it with REVISION=base" >&2
	@exit 1

endif
