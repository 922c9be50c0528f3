# Clock-pin edges of every SRAM macro against its port enables, on the workload run

MACRO_GATING_DIR := $(BUILD)/macro_gating
MACRO_GATING_MACROS := tests/macro_gating/macros.tsv
MACRO_GATING_SOURCES = $(RTL) $(SIM_MODELS) $(BENCH_FILES)

.PHONY: macro-gating macro-gating-broken macro-gating-netlist macro-gating-netlist-broken

macro-gating:
	scripts/macro_gating $(DESIGN_JSON) $(MACRO_GATING_MACROS) $(MACRO_GATING_DIR)/rtl $(MACRO_GATING_SOURCES) -- \
	    $(call MACRO_GATING_RUN,$(MACRO_GATING_DIR)/rtl/files.f)
