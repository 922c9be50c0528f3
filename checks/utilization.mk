# Utilization of the row area in the frozen outline, from the synthesized netlist

.PHONY: utilization

# With a placed layout, the spare islands' list gives the utilization with the spares as well.
utilization: synth
	mkdir -p $(BUILD)
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath scripts/utilization.tcl) RUN_LOG_NAME_STEM=utilization \
	    MBP_SPARE_LIST=$(abspath $(PNR_DIR)/spares.txt) \
	    > $(BUILD)/utilization.log 2>&1 || { tail -n 20 $(BUILD)/utilization.log; exit 1; }
	grep '^Utilization:' $(BUILD)/utilization.log | tee $(BUILD)/utilization.txt
