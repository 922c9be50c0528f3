# Workload power at the faster grade, on the layout that the sign-off configuration names

.PHONY: power-1250

# The sign-off's own power step, on a copy of the configuration whose power mode is func_1250, with
# the testbench's workload run at the same 800 ps core period (its plusarg period_ns). The 90 mW goal is judged at 847 ps by the sign-off
# itself; this figure is reported beside it.
POWER_GRADE_DIR := $(BUILD)/power-1250
power-1250:
	mkdir -p $(POWER_GRADE_DIR)
	{ cat $(SIGNOFF_CONFIG); printf '\n# Copy written by make power-1250\n[power]\nmode = "func_1250"\nworkload = "+test=workload +period_ns=0.800"\n'; } \
	    > $(POWER_GRADE_DIR)/$(CONFIG_NAME).toml
	signoff run -j 4 $(POWER_GRADE_DIR)/$(CONFIG_NAME).toml --only power --out $(POWER_GRADE_DIR)/signoff \
	    2>&1 | tee $(POWER_GRADE_DIR)/signoff.log
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	    print("power_mw at 800 ps", figures["power_mw"])' $(POWER_GRADE_DIR)/signoff/report.json
