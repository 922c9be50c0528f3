# Outline, pins and macros of the final revision against the base's, and copies that break them

LAYOUT_BASE_DEF ?= build/pnr/final.def
LAYOUT_FINAL_DEF ?= build/final/pnr/final.def
LAYOUT_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef) \
	$(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram_256x128.lef fakeram7_256x32.lef))
LAYOUT_COMPARE := python3 scripts/compare_layout.py
LAYOUT_BROKEN_DIR := $(BUILD)/layout-compare

.PHONY: layout-compare layout-compare-broken

layout-compare:
	$(LAYOUT_COMPARE) $(LAYOUT_BASE_DEF) $(LAYOUT_FINAL_DEF) --lef $(LAYOUT_LEFS)

# Each copy of the final DEF must fail on the object that was moved in it, and on nothing that
# stops the check from reading it (exit 2).
layout-compare-broken:
	mkdir -p $(LAYOUT_BROKEN_DIR)
	for kind in macro pin; do \
	    copy=$(LAYOUT_BROKEN_DIR)/$$kind-moved.def; log=$(LAYOUT_BROKEN_DIR)/$$kind-moved.log; \
	    name=$$(python3 tests/cases/layout_moved.py $$kind $(LAYOUT_FINAL_DEF) $$copy) || exit 1; \
	    status=0; $(LAYOUT_COMPARE) $(LAYOUT_BASE_DEF) $$copy --lef $(LAYOUT_LEFS) > $$log 2>&1 || status=$$?; \
	    rm -f $$copy; \
	    if test $$status -eq 1 && grep -qF "DIFF $$kind $$name: " $$log; then \
	        echo "$$kind $$name moved: fails as it must"; \
	    else \
	        echo "compare_layout.py did not fail on the $$kind $$name moved (exit $$status, log in $$log)" >&2; \
	        exit 1; \
	    fi; \
	done
