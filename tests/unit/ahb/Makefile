# Unit testbench of the AHB-Lite slave, the crossing and the register block
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_ahb
RTL := $(ROOT)/rtl/mbp_ahb.v $(ROOT)/rtl/mbp_regs.v $(ROOT)/rtl/mbp_tie.v $(ROOT)/sim/TIELOx1_ASAP7_75t_L.v $(ROOT)/sim/TIEHIx1_ASAP7_75t_L.v
GATE := $(ROOT)/rtl/mbp_clock_gate.v $(ROOT)/sim/ICGx1_ASAP7_75t_L.v
SEEDS ?= 1 2 3 4 5 6 7 8
VERILATOR_FLAGS := --binary --timing --timescale 1ps/100fs -j 3 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all lint test

all: lint test

# the latch warnings come from the clock gate cell model, and mbp_regs is linted in both revisions
lint:
	verilator --lint-only -Wall --top-module mbp_sync $(ROOT)/rtl/mbp_sync.v
	verilator --lint-only -Wall --top-module mbp_ahb $(ROOT)/rtl/mbp_sync.v $(ROOT)/rtl/mbp_ahb.v
	verilator --lint-only -Wall --top-module mbp_regs -Wno-DECLFILENAME -Wno-LATCH lint_base.vlt $(ROOT)/rtl/mbp_sync.v $(ROOT)/rtl/mbp_regs.v $(ROOT)/rtl/mbp_tie.v $(ROOT)/sim/TIELOx1_ASAP7_75t_L.v $(ROOT)/sim/TIEHIx1_ASAP7_75t_L.v $(GATE)
	verilator --lint-only -Wall --top-module mbp_regs -GCONFLATION=1 -Wno-DECLFILENAME -Wno-LATCH $(ROOT)/rtl/mbp_sync.v $(ROOT)/rtl/mbp_regs.v $(ROOT)/rtl/mbp_tie.v $(ROOT)/sim/TIELOx1_ASAP7_75t_L.v $(ROOT)/sim/TIEHIx1_ASAP7_75t_L.v $(GATE)

# Each seed draws the start state, the fabric period and the clock phase. The
# second build replaces the synchronizers by ones whose first flop settles
# either way after a change.
test:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_ahb --Mdir $(BUILD)/plain \
	  $(ROOT)/rtl/mbp_sync.v $(RTL) $(GATE) tb_ahb.sv > $(BUILD)/plain.log 2>&1 \
	  || { tail -40 $(BUILD)/plain.log; exit 1; }
	verilator $(VERILATOR_FLAGS) --top-module tb_ahb --Mdir $(BUILD)/random \
	  mbp_sync_random.sv $(RTL) $(GATE) tb_ahb.sv > $(BUILD)/random.log 2>&1 \
	  || { tail -40 $(BUILD)/random.log; exit 1; }
	for build in plain random; do \
	  for seed in $(SEEDS); do \
	    $(BUILD)/$$build/Vtb_ahb +verilator+seed+$$seed +verilator+rand+reset+2 > $(BUILD)/$${build}_$$seed.log 2>&1; \
	    echo "$$build seed $$seed: $$(grep -E '^(PASS|FAIL)' $(BUILD)/$${build}_$$seed.log)"; \
	    grep -q '^PASS' $(BUILD)/$${build}_$$seed.log || exit 1; \
	  done; \
	done
