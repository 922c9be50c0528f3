# Insertion delay and skew of core_clk on the final layout, and on layouts that break them

CLOCK_DEF ?= $(BUILD)/pnr/final.def
CLOCK_CHECK := openroad -no_init -no_splash -exit scripts/clock_tree.tcl
CLOCK_BROKEN := clock_late_sink:'^FAIL FF insertion delay' clock_cut_buffer:'^FAIL [0-9]* clock pins receive no clock'

.PHONY: clock-tree clock-tree-broken

clock-tree:
	CLOCK_DEF=$(CLOCK_DEF) $(CLOCK_CHECK)

# Each broken case must fail for its own reason, after the check has run to its end.
clock-tree-broken:
	mkdir -p $(BUILD)/clock-tree
	for case in $(CLOCK_BROKEN); do \
	    name=$${case%%:*}; pattern=$${case#*:}; log=$(BUILD)/clock-tree/$$name.log; status=0; \
	    CLOCK_DEF=$(CLOCK_DEF) CLOCK_BREAK=tests/cases/$$name.tcl $(CLOCK_CHECK) > $$log 2>&1 || status=$$?; \
	    if test $$status -ne 0 && grep -q '^clock tree check: [0-9]* failures' $$log && grep -q "$$pattern" $$log; then \
	        echo "$$name: fails as it must"; \
	    else \
	        echo "clock_tree.tcl did not fail on $$name (exit $$status, log in $$log)" >&2; exit 1; \
	    fi; \
	done
