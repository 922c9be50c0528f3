# Hand-off views of the routed and signed block, written with laypnr on the stock OpenROAD-flow-scripts

# Source layout
# The ECO stage's outputs, which the sign-off configurations name (tools/eco.mk)
HANDOFF_STAGE := eco
HANDOFF_DEF := $(ECO_DIR)/final.def
HANDOFF_GDS := $(ECO_DIR)/final.gds
HANDOFF_NETLIST := $(ECO_DIR)/final.v

# The whole sign-off run of that layout: its report must name the DEF and GDS, and its parasitics
# of each corner go into the views.
HANDOFF_SIGNOFF := $(BUILD)/signoff
HANDOFF_DIR := $(BUILD)/handoff

HANDOFF_CORNERS := slow:SS fast:FF
# Each mode's SDC as mode:file:core period in ps. Both functional grades come from one file.
HANDOFF_MODES := func:func:847 func_1250:func:800 shift:shift:847 capture:capture:847
HANDOFF_SPEF = $(abspath $(HANDOFF_SIGNOFF))/parasitics/$(1).spef
HANDOFF_OUTPUTS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _slow.lib _fast.lib _slow.spef \
	_fast.spef _func.sdc _func_1250.sdc _shift.sdc _capture.sdc) $(HANDOFF_DIR)/handoff.txt
HANDOFF_INPUTS := $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SIGNOFF)/report.json \
	$(call HANDOFF_SPEF,SS) $(call HANDOFF_SPEF,FF) $(CONSTRAINTS) $(PNR_CONFIG) flow/mode_sdc.tcl \
	flow/views.tcl flow/abstract.tcl flow/wire_shapes.tcl scripts/signed_layout.py

# Each session runs one of the layout's own scripts in the flow's environment.
HANDOFF_RUN = $(PNR_MAKE) run RUN_SCRIPT=$(abspath flow/$(1).tcl) RUN_LOG_NAME_STEM=handoff_$(2) \
	MBP_HANDOFF_DEF=$(abspath $(HANDOFF_DEF))

.PHONY: handoff pnr-handoff

handoff: $(HANDOFF_STAGE) pin-order
	$(HASHRUN) $(addprefix -o ,$(HANDOFF_OUTPUTS)) -k "$(PNR_KEY)" -l $(PNR_DIR)/handoff.log \
	    $(PNR_DIR)/handoff.sha256 $(HANDOFF_INPUTS) -- $(MAKE) --no-print-directory pnr-handoff

# The mode SDCs are written with both corners loaded, so that the register pin that each names as
# the mean clock arrival is right at both. The timing views are written one corner a session,
# because with both loaded the fast view takes the slow corner's clock-to-output times. They read
# the functional SDC without its port drivers, which would count the driver into every arc. The
# abstract is written last, in a session of its own.
pnr-handoff:
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/signed_layout.py $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_DEF) $(HANDOFF_GDS) \
	    > $(HANDOFF_DIR)/handoff.txt.new
	echo "revision $(REVISION), views written at commit $$(git describe --always --dirty)" \
	    >> $(HANDOFF_DIR)/handoff.txt.new
	for entry in $(HANDOFF_MODES); do \
	    mode=$${entry%%:*}; file=$${entry#*:}; period=$${file#*:}; file=$${file%%:*}; \
	    $(call HANDOFF_RUN,mode_sdc,$$mode) MBP_HANDOFF_MODE=$(abspath constraints)/$$file.sdc \
	        MBP_CORE_PERIOD=$$period \
	        MBP_HANDOFF_SPEF_SLOW=$(call HANDOFF_SPEF,SS) MBP_HANDOFF_SPEF_FAST=$(call HANDOFF_SPEF,FF) \
	        MBP_HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/$(DESIGN)_$$mode.sdc || exit 1; \
	done
	grep -v '^set_driving_cell' $(HANDOFF_DIR)/$(DESIGN)_func.sdc > $(PNR_DIR)/handoff_views.sdc
	for pair in $(HANDOFF_CORNERS); do \
	    corner=$${pair%%:*}; parasitics=$${pair#*:}; \
	    $(call HANDOFF_RUN,views,$$corner) CORNERS=$$corner MBP_HANDOFF_SDC=$(abspath $(PNR_DIR))/handoff_views.sdc \
	        MBP_HANDOFF_SPEF=$(call HANDOFF_SPEF,$$parasitics) \
	        MBP_HANDOFF_LIB=$(abspath $(HANDOFF_DIR))/$(DESIGN)_$$corner.lib || exit 1; \
	    cp $(call HANDOFF_SPEF,$$parasitics) $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef || exit 1; \
	done
	$(call HANDOFF_RUN,abstract,abstract) MBP_HANDOFF_LEF=$(abspath $(HANDOFF_DIR))/$(DESIGN).lef
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(DESIGN).v
	mv $(HANDOFF_DIR)/handoff.txt.new $(HANDOFF_DIR)/handoff.txt
