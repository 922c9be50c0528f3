# Clock-pin edges of every SRAM macro against its port enables, on the workload run

MACRO_GATING_DIR := $(BUILD)/macro_gating
MACRO_GATING_MACROS := tests/macro_gating/macros.tsv
MACRO_GATING_SOURCES = $(RTL) $(SIM_MODELS) $(BENCH_FILES)

.PHONY: macro-gating macro-gating-broken macro-gating-netlist macro-gating-netlist-broken

macro-gating:
	scripts/macro_gating $(DESIGN_JSON) $(MACRO_GATING_MACROS) $(MACRO_GATING_DIR)/rtl $(MACRO_GATING_SOURCES) -- \
	    $(call MACRO_GATING_RUN,$(MACRO_GATING_DIR)/rtl/files.f)

# Broken copies of two wrappers. Each run must fail on exactly the macros of its wrapper, with the
# reason it was made for: the 256x32 table's gate held open, and the level banks' gates without
# the clear sweep.
MACRO_GATING_BROKEN := $(MACRO_GATING_DIR)/broken
MACRO_GATING_CASES := held_open:rtl/mbp_sram_256x32.v:held_open no_clear:rtl/mbp_sram_256x64.v:misses_enables

macro-gating-broken:
	@failed=0; for case in $(MACRO_GATING_CASES); do \
	    name=$${case%%:*}; rest=$${case#*:}; wrapper=$${rest%%:*}; reason=$$(echo $${rest#*:} | tr _ ' '); \
	    work=$(MACRO_GATING_BROKEN)/$$name; mkdir -p $$work; \
	    python3 tests/cases/gate_enable_broken.py $$name $$wrapper $$work/$$(basename $$wrapper) || exit 2; \
	    macros=$$(awk -v cell=$$(sed -n 's/^ *\(fakeram[0-9a-z_]*\) .*/\1/p' $$wrapper) '$$2 == cell { print $$1 }' $(MACRO_GATING_MACROS)); \
	    sources=$$(echo $(MACRO_GATING_SOURCES) | tr ' ' '\n' | sed "s#^$$wrapper\$$#$$work/$$(basename $$wrapper)#"); \
	    start=$$(date +%s); status=0; \
	    scripts/macro_gating $(DESIGN_JSON) $(MACRO_GATING_MACROS) $$work $$sources -- \
	        $(call MACRO_GATING_RUN,$$work/files.f) > $$work.log 2>&1 || status=$$?; \
	    grep -E '^FAIL|MACRO GATING' $$work.log; \
	    expected=$$(for macro in $$macros; do echo "FAIL $$macro: $$reason"; done | sort); \
	    found=$$(grep '^FAIL u_' $$work.log | sed 's/ (.*//' | sort); \
	    if [ $$status -eq 1 ] && [ -n "$$macros" ] && [ "$$found" = "$$expected" ]; then \
	        echo "$$name: failed as expected on the $$(echo $$macros | wc -w) macro(s) of $$wrapper ($$(( $$(date +%s) - start )) s)"; \
	    else \
	        echo "$$name: the check did not fail on exactly $$wrapper's macros as $$reason (status $$status, log $$work.log)" >&2; \
	        failed=1; \
	    fi; \
	done; test $$failed -eq 0

# Routed netlist with the kit's cell models, as the netlist simulations take it
MACRO_GATING_NETLIST ?= $(NETSIM_NETLIST)
MACRO_GATING_NETLIST_SOURCES = $(NETSIM_CELLS) $(wildcard sim/fakeram*.v) $(BENCH_FILES)
MACRO_GATING_CLOCK = $(firstword $(CLOCKS))

macro-gating-netlist: netsim-cells
	scripts/macro_gating $(DESIGN_JSON) $(MACRO_GATING_MACROS) $(MACRO_GATING_DIR)/netlist \
	    --netlist $(MACRO_GATING_NETLIST) $(MACRO_GATING_NETLIST_SOURCES) -- \
	    $(call MACRO_GATING_NETSIM,$(MACRO_GATING_DIR)/netlist/files.f)

# A copy of the netlist with every macro's clock pin on the core clock port must fail as held open
# on all of them.
macro-gating-netlist-broken: netsim-cells
	mkdir -p $(MACRO_GATING_BROKEN)
	python3 tests/cases/macro_clock_ungated.py $(MACRO_GATING_NETLIST) $(MACRO_GATING_MACROS) \
	    $(MACRO_GATING_CLOCK) $(MACRO_GATING_BROKEN)/ungated.v
	status=0; scripts/macro_gating $(DESIGN_JSON) $(MACRO_GATING_MACROS) $(MACRO_GATING_BROKEN)/ungated \
	    --netlist $(MACRO_GATING_BROKEN)/ungated.v $(MACRO_GATING_NETLIST_SOURCES) -- \
	    $(call MACRO_GATING_NETSIM,$(MACRO_GATING_BROKEN)/ungated/files.f) \
	    > $(MACRO_GATING_BROKEN)/ungated.log 2>&1 || status=$$?; \
	    grep -E '^FAIL|MACRO GATING' $(MACRO_GATING_BROKEN)/ungated.log; \
	    test $$status -eq 1 && test "$$(grep -c '^FAIL u_.*: held open' $(MACRO_GATING_BROKEN)/ungated.log)" -eq \
	    "$$(grep -vc '^#' $(MACRO_GATING_MACROS))" || \
	    { echo "macro_gating did not find every macro held open in the ungated netlist (status $$status)" >&2; exit 1; }
