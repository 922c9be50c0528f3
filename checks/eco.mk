# The final revision's metal-only change: the timing of the nets it touched, and its masks against
# the release 1.1 layout's

# Setup at SS and hold at FF at the pins of the touched nets, in both modes, on the sign-off's
# parasitics. A report; it fails only when it cannot run.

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

# Every drawing layer of the changed GDS against the release 1.1 GDS. The layers that the change
# keeps must not differ by any shape, and a layer that it changes must be found different.
MASK_START := $(RELEASE_1_1_BUILD)/eco/final.gds
MASK_KEPT := M1 V7 M8 V8 M9
MASK_COMPARE = $(PYTHON_EXE) scripts/mask_compare.py $(MASK_START) $(ECO_DIR)/final.gds

.PHONY: mask-compare mask-compare-broken

mask-compare: eco
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with the klayout module" >&2; exit 1; }
	status=0; $(MASK_COMPARE) --same $(MASK_KEPT) > $(BUILD)/mask-compare.txt 2>&1 || status=$$?; \
	    cat $(BUILD)/mask-compare.txt; test $$status -eq 0

mask-compare-broken: eco
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with the klayout module" >&2; exit 1; }
	status=0; $(MASK_COMPARE) --same M2 > $(BUILD)/mask-compare-broken.txt 2>&1 || status=$$?; \
	    test $$status -eq 1 && grep -q '^M2 .* FAIL$$' $(BUILD)/mask-compare-broken.txt || \
	    { echo "mask_compare.py did not find M2 changed (exit $$status)" >&2; exit 1; }
	echo "M2 taken as kept: fails as it must"
