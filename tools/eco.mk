# ECO of the routed layout with laypnr, included by the top-level Makefile

ECO_DIR := $(BUILD)/eco
ECO_RESULTS := $(PNR_WORK)/results/asap7/$(DESIGN)/eco
ECO_SIGNOFF := $(ECO_DIR)/signoff
ECO_PARASITICS := $(ECO_SIGNOFF)/parasitics
ECO_START := $(PNR_RESULTS)/6_final.odb
ECO_ROUTED := $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(PNR_DIR)/final.v
ECO_INPUTS := $(ECO_START) $(ECO_ROUTED) $(ECO_PARASITICS) $(ROUTE_CONFIG) flow/eco.tcl \
	flow/eco_timing.tcl $(CONSTRAINTS)

ECO_RUN = $(PNR_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco \
	MBP_SHIFT_SDC=$(abspath constraints/shift.sdc) MBP_ECO_PARASITICS=$(abspath $(ECO_PARASITICS))

.PHONY: eco eco-parasitics eco-broken eco-broken-clock pnr-eco-parasitics pnr-eco

# The sign-off configuration names the ECO's outputs, so the routed layout is put there first and
# the sign-off extracts it from there. A slack or limit that fails is what the ECO is for, so only
# the parasitics decide whether this step passed.
eco-parasitics: final
	$(HASHRUN) -o $(ECO_PARASITICS)/SS.spef -o $(ECO_PARASITICS)/TT.spef -o $(ECO_PARASITICS)/FF.spef \
	    -l $(ECO_DIR)/parasitics.log $(ECO_DIR)/parasitics.sha256 $(ECO_ROUTED) $(SIGNOFF_INPUTS) -- \
	    $(MAKE) --no-print-directory pnr-eco-parasitics

eco: eco-parasitics
	$(HASHRUN) -o $(ECO_DIR)/final.def -o $(ECO_DIR)/final.gds -o $(ECO_DIR)/final.v \
	    -o $(ECO_DIR)/eco.rpt -k "$(PNR_KEY)" -l $(ECO_DIR)/eco.log $(ECO_DIR)/eco.sha256 \
	    $(ECO_INPUTS) -- $(MAKE) --no-print-directory pnr-eco

pnr-eco-parasitics:
	mkdir -p $(ECO_DIR)
	cp $(ECO_ROUTED) $(ECO_DIR)/
	-signoff run -j 4 $(SIGNOFF_CONFIG) --only parasitics,slack,electrical --out $(ECO_SIGNOFF)

# Without a violation the ECO writes only its record, and its outputs are the routed layout's.
pnr-eco:
	rm -f $(ECO_DIR)/eco.rpt
	$(ECO_RUN) FLOW_VARIANT=eco MBP_ECO_START=$(ECO_START) MBP_ECO_RECORD=$(abspath $(ECO_DIR)/eco.rpt)
	if test -f $(ECO_RESULTS)/6_final.def; then \
	    $(PNR_MAKE) FLOW_VARIANT=eco do-gds && \
	    cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def && \
	    cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds && \
	    cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v; \
	else \
	    cp $(ECO_ROUTED) $(ECO_DIR)/; \
	fi
	cat $(ECO_DIR)/eco.rpt

# The routed database with hold buffers taken out before the worst hold ends. The ECO must find
# the misses, add cells and end with none.
ECO_BROKEN := $(ECO_DIR)/broken
eco-broken:
	mkdir -p $(ECO_BROKEN)
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath tests/cases/eco_hold_removed.tcl) RUN_LOG_NAME_STEM=eco_broken \
	    MBP_SHIFT_SDC=$(abspath constraints/shift.sdc) MBP_ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) \
	    MBP_ECO_START=$(ECO_START) MBP_ECO_BROKEN=$(abspath $(ECO_BROKEN)/hold_removed.odb)
	$(ECO_RUN) FLOW_VARIANT=eco_broken MBP_ECO_START=$(abspath $(ECO_BROKEN)/hold_removed.odb) \
	    MBP_ECO_RECORD=$(abspath $(ECO_BROKEN)/eco.rpt) > $(ECO_BROKEN)/eco.log 2>&1 || \
	    { tail -n 20 $(ECO_BROKEN)/eco.log; exit 1; }
	grep -E '^(Violations|Cells|Nets)' $(ECO_BROKEN)/eco.rpt
	grep -qE '^Violations: before [1-9][0-9]*, after 0$$' $(ECO_BROKEN)/eco.rpt && \
	    grep -qE '^Cells added: [1-9]' $(ECO_BROKEN)/eco.rpt || \
	    { echo "the ECO did not repair the hold buffers taken out (record in $(ECO_BROKEN)/eco.rpt)" >&2; exit 1; }

# The routed database with the leaf driver of the worst clock pins swapped for the smallest buffer
# of its family. The ECO must find the clock pins over 60 ps at TT, make that driver stronger and
# end with none.
ECO_BROKEN_CLOCK := $(ECO_DIR)/broken_clock
eco-broken-clock:
	mkdir -p $(ECO_BROKEN_CLOCK)
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath tests/cases/eco_clock_weakened.tcl) RUN_LOG_NAME_STEM=eco_broken_clock \
	    MBP_SHIFT_SDC=$(abspath constraints/shift.sdc) MBP_ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) \
	    MBP_ECO_START=$(ECO_START) MBP_ECO_BROKEN=$(abspath $(ECO_BROKEN_CLOCK)/clock_weakened.odb)
	$(ECO_RUN) FLOW_VARIANT=eco_broken_clock MBP_ECO_START=$(abspath $(ECO_BROKEN_CLOCK)/clock_weakened.odb) \
	    MBP_ECO_RECORD=$(abspath $(ECO_BROKEN_CLOCK)/eco.rpt) > $(ECO_BROKEN_CLOCK)/eco.log 2>&1 || \
	    { tail -n 20 $(ECO_BROKEN_CLOCK)/eco.log; exit 1; }
	grep -E '^(Violations|Cells|Nets|Clock|After|Before)' $(ECO_BROKEN_CLOCK)/eco.rpt
	grep -qE '^Violations: before [1-9][0-9]*, after 0$$' $(ECO_BROKEN_CLOCK)/eco.rpt && \
	    grep -qE '^Clock leaf drivers made stronger: [1-9]' $(ECO_BROKEN_CLOCK)/eco.rpt || \
	    { echo "the ECO did not repair the weakened clock leaf (record in $(ECO_BROKEN_CLOCK)/eco.rpt)" >&2; exit 1; }
