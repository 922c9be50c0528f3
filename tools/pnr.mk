# Physical flow with laypnr on the stock OpenROAD-flow-scripts, included by the top-level Makefile.
# Each stage keeps its database under build/pnr and runs again only when the content of its inputs
# changes (scripts/hashrun).

PNR_DIR := $(BUILD)/pnr
PNR_WORK := $(abspath $(PNR_DIR)/orfs)
PNR_RESULTS := $(PNR_WORK)/results/asap7/$(DESIGN)/base
PNR_REPORTS := $(PNR_WORK)/reports/asap7/$(DESIGN)/base
PNR_LOGS := $(PNR_WORK)/logs/asap7/$(DESIGN)/base
PNR_EXE := /usr/local/bin/laypnr
PNR_THREADS := $(THREADS)
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null | tail -1) $(shell git -C $(FLOW_HOME)/.. describe --always 2>/dev/null)

# The platform sets DONT_USE_CELLS itself, so it is given here. Flops without a scan twin stay out.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDFL*

PNR_KEY = $(PNR_VERSION) threads $(PNR_THREADS) dont-use $(PNR_DONT_USE) period $(MBP_CORE_PERIOD)

# The final revision runs on its own settings (flow/final.mk), which read the base's. Only the
# final revision's stages hash the file that this adds.
ifeq ($(REVISION),final)
PNR_DESIGN_CONFIG := flow/final.mk
PNR_REVISION_INPUTS := flow/final.mk
else
PNR_DESIGN_CONFIG := flow/config.mk
PNR_REVISION_INPUTS :=
endif

PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(PNR_DESIGN_CONFIG)) WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) DONT_USE_CELLS='$(PNR_DONT_USE)' \
	MBP_HOLD_REPAIR_TCL=$(abspath tools/hold_repair.tcl)

# Inputs of each stage
# Stages hash the settings they read: the make include itself only through its cell list and threads
PNR_CONFIG := flow/config.mk doc/pin_order.csv $(PNR_REVISION_INPUTS)
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(SYNTH_SDC) $(PNR_CONFIG) flow/plan.tcl flow/floorplan.tcl \
	flow/scan_swap.tcl flow/pins_base.tcl flow/macros.tcl flow/keepouts.tcl flow/pdn.tcl \
	flow/global_route.tcl
PLACE_INPUTS := $(PNR_RESULTS)/2_floorplan.odb $(PNR_CONFIG) flow/scan_stitch.tcl flow/scan_pins.tcl \
	flow/scan_pins_base.tcl flow/pins_base.tcl flow/spares.tcl flow/place.tcl flow/macro_gates.tcl
ROUTE_CONFIG := $(PNR_CONFIG) flow/route.mk
CTS_INPUTS := $(PNR_RESULTS)/3_place.odb $(ROUTE_CONFIG) flow/cts.tcl flow/cts_repair.tcl \
	flow/scan_reorder.tcl tools/hold_repair.tcl $(SYNTH_SDC)
GROUTE_INPUTS := $(PNR_RESULTS)/4_cts.odb $(ROUTE_CONFIG) flow/global_route.tcl flow/clock_leaves.tcl \
	flow/scan_enable.tcl tools/hold_repair.tcl
DROUTE_INPUTS := $(PNR_RESULTS)/5_1_grt.odb $(ROUTE_CONFIG)
FINAL_INPUTS := $(PNR_RESULTS)/5_route.odb $(ROUTE_CONFIG) flow/final_report.tcl flow/route_summary.tcl $(CONSTRAINTS)

.PHONY: floorplan place cts groute droute final floorplan-check layout-picture \
	pnr-floorplan pnr-place pnr-cts pnr-groute pnr-droute pnr-final

floorplan: synth
	$(HASHRUN) -o $(PNR_RESULTS)/2_floorplan.odb -k "$(PNR_KEY)" -l $(PNR_DIR)/floorplan.log \
	    $(PNR_DIR)/floorplan.sha256 $(FLOORPLAN_INPUTS) -- $(MAKE) --no-print-directory pnr-floorplan

place: floorplan
	$(HASHRUN) -o $(PNR_DIR)/placed.def -o $(PNR_DIR)/placed.v -o $(PNR_DIR)/spares.txt -k "$(PNR_KEY)" \
	    -l $(PNR_DIR)/place.log $(PNR_DIR)/place.sha256 $(PLACE_INPUTS) -- \
	    $(MAKE) --no-print-directory pnr-place

cts: place
	$(HASHRUN) -o $(PNR_RESULTS)/4_cts.odb -k "$(PNR_KEY)" -l $(PNR_DIR)/cts.log \
	    $(PNR_DIR)/cts.sha256 $(CTS_INPUTS) -- $(MAKE) --no-print-directory pnr-cts

groute: cts
	$(HASHRUN) -o $(PNR_RESULTS)/5_1_grt.odb -k "$(PNR_KEY)" -l $(PNR_DIR)/groute.log \
	    $(PNR_DIR)/groute.sha256 $(GROUTE_INPUTS) -- $(MAKE) --no-print-directory pnr-groute

droute: groute
	$(HASHRUN) -o $(PNR_RESULTS)/5_route.odb -k "$(PNR_KEY)" -l $(PNR_DIR)/droute.log \
	    $(PNR_DIR)/droute.sha256 $(DROUTE_INPUTS) -- $(MAKE) --no-print-directory pnr-droute

final: droute
	$(HASHRUN) -o $(PNR_DIR)/final.def -o $(PNR_DIR)/final.gds -o $(PNR_DIR)/final.v \
	    -k "$(PNR_KEY)" -l $(PNR_DIR)/final.log $(PNR_DIR)/final.sha256 $(FINAL_INPUTS) -- \
	    $(MAKE) --no-print-directory pnr-final

# Stages without their dependency checks, for hashrun
pnr-floorplan:
	mkdir -p $(PNR_RESULTS)
	cp $(SYNTH_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_MAKE) do-1_synth
	$(PNR_MAKE) do-floorplan

pnr-place:
	$(PNR_MAKE) do-place
	cp $(PNR_RESULTS)/3_place.def $(PNR_DIR)/placed.def
	cp $(PNR_RESULTS)/3_place.v $(PNR_DIR)/placed.v
	cp $(PNR_RESULTS)/spares.txt $(PNR_DIR)/spares.txt

pnr-cts:
	$(PNR_MAKE) do-cts

pnr-groute:
	$(PNR_MAKE) do-grt
	cp $(PNR_REPORTS)/congestion.rpt $(PNR_DIR)/congestion.rpt

pnr-droute:
	$(PNR_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

pnr-final:
	$(PNR_MAKE) do-finish
	$(PNR_MAKE) do-gds
	cp $(PNR_RESULTS)/6_final.def $(PNR_DIR)/final.def
	cp $(PNR_RESULTS)/6_final.gds $(PNR_DIR)/final.gds
	cp $(PNR_RESULTS)/6_final.v $(PNR_DIR)/final.v

# The router's result lines of the global route, for the route check: one that leaves every gcell
# edge with free tracks, and one that counts the edges short of real tracks (first group). A route
# without overflow prints neither, only a congestion table whose total row is all zero. The
# excerpt ends on a short line, for the route check's broken case.
PNR_GRT_FREE := GRT-9010\] [0-9]+ gcell edges exceed the adjusted capacity by [0-9]+ tracks; all have free tracks|^Total +[0-9]+ +[0-9]+ +[0-9.]+% +0 / +0 / +0$$
PNR_GRT_SHORT := GRT-[0-9]+\].* ([0-9]+) (gcell edges )?have more wires than free tracks
PNR_GRT_SHORT_CASE := tools/global_route_short.log

# Floorplan and scan targets on the placed design, and on a design that breaks them
FLOORPLAN_CHECK := openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
floorplan-check: place
	CHECK_DEF=$(PNR_DIR)/placed.def $(FLOORPLAN_CHECK)
	status=0; CHECK_DEF=$(PNR_DIR)/placed.def CHECK_BREAK=tests/cases/floorplan_broken.tcl \
	    $(FLOORPLAN_CHECK) || status=$$?; \
	    test $$status -ne 0 || { echo "check_floorplan.tcl passed a broken floorplan" >&2; exit 1; }
	status=0; CHECK_DEF=$(PNR_DIR)/placed.def CHECK_BREAK=tests/cases/floorplan_sync_lockup.tcl \
	    $(FLOORPLAN_CHECK) > $(PNR_DIR)/floorplan_sync_lockup.log 2>&1 || status=$$?; \
	    test $$status -ne 0 && grep -q '^FAIL scan chain .* carries synchronizer first stage' \
	    $(PNR_DIR)/floorplan_sync_lockup.log || \
	    { echo "check_floorplan.tcl passed a chain through a synchronizer's first stage" >&2; exit 1; }
	status=0; CHECK_DEF=$(PNR_DIR)/placed.def CHECK_BREAK=tests/cases/floorplan_gate_moved.tcl \
	    $(FLOORPLAN_CHECK) > $(PNR_DIR)/floorplan_gate_moved.log 2>&1 || status=$$?; \
	    test $$status -ne 0 && grep -q '^FAIL the clock gate of .* from its clock pin' \
	    $(PNR_DIR)/floorplan_gate_moved.log || \
	    { echo "check_floorplan.tcl passed a macro clock gate away from its macro" >&2; exit 1; }

# The picture is of the signed layout, after the ECO
layout-picture: eco
	LAYOUT_DEF=$(ECO_DIR)/final.def LAYOUT_PNG=$(ECO_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/layout_picture.tcl
