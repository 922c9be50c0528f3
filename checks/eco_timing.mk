# Timing of the nets that the final revision's metal-only change touched, on the sign-off's
# parasitics: setup at SS and hold at FF, in both modes. A report; it fails only when it cannot run.

ECO_TIMING_DIR := $(BUILD)/eco-timing
ECO_TIMING_PARASITICS := $(BUILD)/signoff/parasitics
ECO_TIMING_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef \
	fakeram_256x128.lef fakeram7_256x32.lef)

.PHONY: eco-timing

eco-timing:
	mkdir -p $(ECO_TIMING_DIR)
	sed -n '/^Nets changed/,/^Router/p' $(ECO_DIR)/eco.rpt | sed '1d;$$d' | awk '{print $$1}' \
	    > $(ECO_TIMING_DIR)/nets.txt
	test -s $(ECO_TIMING_DIR)/nets.txt || { echo "no changed nets in $(ECO_DIR)/eco.rpt" >&2; exit 1; }
	for mode in func shift; do \
	    for corner in SS FF; do \
	        ECO_TIMING_CORNER=$$corner ECO_TIMING_MODE=$$mode ECO_TIMING_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	            ECO_TIMING_LEFS='$(ECO_TIMING_LEFS)' ECO_TIMING_DEF=$(ECO_DIR)/final.def \
	            ECO_TIMING_SPEF=$(ECO_TIMING_PARASITICS)/$$corner.spef ECO_TIMING_SDC=constraints/$$mode.sdc \
	            ECO_TIMING_NETS=$(ECO_TIMING_DIR)/nets.txt \
	            openroad -no_init -no_splash -exit scripts/eco_timing.tcl > $(ECO_TIMING_DIR)/$${mode}_$$corner.log 2>&1 || \
	            { tail -n 5 $(ECO_TIMING_DIR)/$${mode}_$$corner.log; exit 1; }; \
	        grep -v '^\[' $(ECO_TIMING_DIR)/$${mode}_$$corner.log | grep -E 'ps|untimed|^ECO nets' \
	            > $(ECO_TIMING_DIR)/$${mode}_$$corner.txt; \
	        grep '^ECO nets' $(ECO_TIMING_DIR)/$${mode}_$$corner.txt || exit 1; \
	    done; \
	done
