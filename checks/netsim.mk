# Scan shift and four-state reset of a netlist

NETSIM_NETLIST ?= $(BUILD)/pnr/final.v
NETSIM_DIR := $(BUILD)/netsim
NETSIM_CELLS := $(NETSIM_DIR)/cells.v
# Spare flops that an ECO record gives as used may stand on the chains
NETSIM_USED = $(if $(SPARES_USED),--used $(SPARES_USED))
NETSIM_KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)

.PHONY: netsim-cells scan-flush scan-flush-broken xprop-reset xprop-reset-broken

# The kit has models of its RVT cells only. The netlist takes LVT and SLVT cells, whose function
# is the same, so each model is copied under every flavour's name. The kit's clock gate model is
# taken rather than the RTL's in sim/, which would define the module twice.
$(NETSIM_CELLS): $(NETSIM_KIT_MODELS) checks/netsim.mk
	@test -n "$(NETSIM_KIT_MODELS)" || { echo "no ASAP7 cell models under $(FLOW_HOME)" >&2; exit 1; }
	mkdir -p $(@D)
	for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(NETSIM_KIT_MODELS) || exit 1; \
	done > $@.tmp
	mv $@.tmp $@

netsim-cells: $(NETSIM_CELLS)

scan-flush: $(NETSIM_CELLS)
	scripts/scan_flush $(NETSIM_USED) $(NETSIM_NETLIST) $(NETSIM_DIR)/scan-flush $(NETSIM_CELLS) -- \
	    $(call NETSIM_RUN,scan_flush_tb,$(NETSIM_DIR)/scan-flush/files.f)

xprop-reset: $(NETSIM_CELLS)
	scripts/xprop_reset $(NETSIM_NETLIST) $(NETSIM_DIR)/xprop-reset $(NETSIM_CELLS) -- \
	    $(call NETSIM_RUN,xprop_tb,$(NETSIM_DIR)/xprop-reset/files.f)

# Broken copies of the netlist, made at run time. Each must fail for the reason it was made for:
# the swap leaves flops off the chains, the tied scan enable breaks the shifted stream, and the
# flops without reset leave pub_valid unknown.
NETSIM_BROKEN := $(NETSIM_DIR)/broken

scan-flush-broken: $(NETSIM_CELLS)
	mkdir -p $(NETSIM_BROKEN)
	python3 tests/cases/scan_links_swapped.py $(NETSIM_NETLIST) $(NETSIM_BROKEN)/links_swapped.v
	status=0; scripts/scan_flush $(NETSIM_USED) $(NETSIM_BROKEN)/links_swapped.v $(NETSIM_BROKEN)/links_swapped \
	    $(NETSIM_CELLS) -- $(call NETSIM_RUN,scan_flush_tb,$(NETSIM_BROKEN)/links_swapped/files.f) \
	    > $(NETSIM_BROKEN)/links_swapped.log 2>&1 || status=$$?; \
	    grep '^ERROR' $(NETSIM_BROKEN)/links_swapped.log; \
	    test $$status -eq 1 && grep -q 'scan flops on no chain' $(NETSIM_BROKEN)/links_swapped.log || \
	    { echo "scan_flush did not find the swapped links (status $$status)" >&2; exit 1; }
	python3 tests/cases/scan_enable_tied.py $(NETSIM_NETLIST) $(NETSIM_BROKEN)/enable_tied.v
	status=0; scripts/scan_flush $(NETSIM_USED) $(NETSIM_BROKEN)/enable_tied.v $(NETSIM_BROKEN)/enable_tied \
	    $(NETSIM_CELLS) -- $(call NETSIM_RUN,scan_flush_tb,$(NETSIM_BROKEN)/enable_tied/files.f) \
	    > $(NETSIM_BROKEN)/enable_tied.log 2>&1 || status=$$?; \
	    grep -E 'ERROR|FLUSH' $(NETSIM_BROKEN)/enable_tied.log | tail -n 3; \
	    test $$status -eq 1 && grep -qx 'SCAN FLUSH FAIL' $(NETSIM_BROKEN)/enable_tied.log || \
	    { echo "scan_flush did not find the tied scan enable (status $$status)" >&2; exit 1; }

xprop-reset-broken: $(NETSIM_CELLS)
	mkdir -p $(NETSIM_BROKEN)
	python3 tests/cases/xprop_reset_removed.py $(NETSIM_NETLIST) $(NETSIM_BROKEN)/reset_removed.v
	status=0; scripts/xprop_reset $(NETSIM_BROKEN)/reset_removed.v $(NETSIM_BROKEN)/reset_removed \
	    $(NETSIM_CELLS) -- $(call NETSIM_RUN,xprop_tb,$(NETSIM_BROKEN)/reset_removed/files.f) \
	    > $(NETSIM_BROKEN)/reset_removed.log 2>&1 || status=$$?; \
	    grep -E 'pub_valid|RESET' $(NETSIM_BROKEN)/reset_removed.log | tail -n 3; \
	    test $$status -eq 1 && grep -qE '^ *pub_valid +control +[0-9]+ +[1-9]' \
	    $(NETSIM_BROKEN)/reset_removed.log || \
	    { echo "xprop_reset did not find pub_valid unknown (status $$status)" >&2; exit 1; }
