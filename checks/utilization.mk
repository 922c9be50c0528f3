# Utilization of the row area in the frozen outline, from the synthesized netlist

.PHONY: utilization

utilization: synth
	mkdir -p $(BUILD)
	$(PNR_MAKE) run RUN_SCRIPT=$(abspath scripts/utilization.tcl) RUN_LOG_NAME_STEM=utilization \
	    > $(BUILD)/utilization.log 2>&1 || { tail -n 20 $(BUILD)/utilization.log; exit 1; }
	grep '^Utilization:' $(BUILD)/utilization.log | tee $(BUILD)/utilization.txt
