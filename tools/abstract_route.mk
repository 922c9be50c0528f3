# Chip-level route of the hand-off abstract with laypnr, and of the abstract that release 1.0 wrote

ABSTRACT_ROUTE_DIR := $(BUILD)/abstract-route
ABSTRACT_ROUTE_THREADS := 4
ABSTRACT_ROUTE_LOG = $(ABSTRACT_ROUTE_DIR)/$(1).log

# The test's thread count is its own, whatever the revision's flow runs on. A session that runs
# past ten minutes is stopped, with laypnr, and fails.
ABSTRACT_ROUTE_LIMIT := 600
ABSTRACT_ROUTE_SESSION = timeout $(ABSTRACT_ROUTE_LIMIT) $(PNR_MAKE) NUM_CORES=$(ABSTRACT_ROUTE_THREADS) run
ABSTRACT_ROUTE_RUN = $(ABSTRACT_ROUTE_SESSION) \
	RUN_SCRIPT=$(abspath tests/abstract_route.tcl) RUN_LOG_NAME_STEM=abstract_route_$(1) \
	MBP_ABSTRACT_LEF=$(abspath $(2)) MBP_ROUTE_DIR=$(abspath $(ABSTRACT_ROUTE_DIR)/$(1)) \
	> $(call ABSTRACT_ROUTE_LOG,$(1)) 2>&1

.PHONY: abstract-route abstract-route-broken

abstract-route: handoff
	mkdir -p $(ABSTRACT_ROUTE_DIR)
	status=0; $(call ABSTRACT_ROUTE_RUN,handoff,$(HANDOFF_DIR)/$(DESIGN).lef) || status=$$?; \
	    grep -E '^(PASS|FAIL|run time|abstract route)' $(call ABSTRACT_ROUTE_LOG,handoff); \
	    test $$status -eq 0 && grep -q '^abstract route: pass$$' $(call ABSTRACT_ROUTE_LOG,handoff) || \
	    { echo "the chip-level route of $(HANDOFF_DIR)/$(DESIGN).lef failed (exit $$status, log in $(call ABSTRACT_ROUTE_LOG,handoff))" >&2; exit 1; }

# The release 1.0 abstract is written again from the same DEF. It must fail for want of a way to the
# M9 straps and for chip wires over its obstructions, after the test has run to its end.
abstract-route-broken: $(HANDOFF_STAGE)
	mkdir -p $(ABSTRACT_ROUTE_DIR)
	$(ABSTRACT_ROUTE_SESSION) RUN_SCRIPT=$(abspath tests/cases/abstract_release.tcl) \
	    RUN_LOG_NAME_STEM=abstract_release MBP_HANDOFF_DEF=$(abspath $(HANDOFF_DEF)) \
	    MBP_HANDOFF_LEF=$(abspath $(ABSTRACT_ROUTE_DIR))/release.lef > $(call ABSTRACT_ROUTE_LOG,abstract_release) 2>&1
	status=0; $(call ABSTRACT_ROUTE_RUN,release,$(ABSTRACT_ROUTE_DIR)/release.lef) || status=$$?; \
	    grep -E '^(PASS|FAIL|run time|abstract route)' $(call ABSTRACT_ROUTE_LOG,release); \
	    if test $$status -ne 0 && grep -qE '^abstract route: [0-9]+ failures$$' $(call ABSTRACT_ROUTE_LOG,release) && \
	        grep -qE '^FAIL grid: [0-9]+ of [0-9]+ M9 straps' $(call ABSTRACT_ROUTE_LOG,release) && \
	        grep -qE '^FAIL obstructions: ' $(call ABSTRACT_ROUTE_LOG,release); then \
	        echo "release 1.0 abstract: fails as it must"; \
	    else \
	        echo "the chip-level route did not fail on the release 1.0 abstract (exit $$status, log in $(call ABSTRACT_ROUTE_LOG,release))" >&2; \
	        exit 1; \
	    fi
