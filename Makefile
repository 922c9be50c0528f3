# YARDANG-MBP build: each stage keeps its result under build/ and runs again only when the
# content of its inputs changes (scripts/hashrun).

# Two revisions build from one tree: the base (REVISION=base, the default) and the final drop
# with publish conflation (REVISION=final). Both have the top yardang_mbp; each has its own
# design description, sign-off configuration and build folder. The final revision's steps run on
# four threads and the base's on eight, so that CI can build both side by side on 15 cores.
REVISION ?= base
DESIGN := yardang_mbp
DEPTH := 10
ifeq ($(REVISION),base)
CONFIG_NAME := yardang_mbp
BUILD := build
THREADS := 8
UTILIZATION_TARGET := 58
else ifeq ($(REVISION),final)
CONFIG_NAME := yardang_mbp_final
BUILD := build/final
THREADS := 4
UTILIZATION_TARGET := 63
else
$(error REVISION is base or final, not $(REVISION))
endif
DESIGN_JSON := designs/$(CONFIG_NAME).json
SIGNOFF_CONFIG := signoff/$(CONFIG_NAME).toml
SIGNOFF_LIMITS := signoff/$(CONFIG_NAME).limits.toml
HASHRUN := scripts/hashrun

# Utilization of the row area that the requirements give each revision, for the floorplan check
export CHECK_UTILIZATION_TARGET := $(UTILIZATION_TARGET)

# Sources, as the design description lists them
field = $(shell python3 scripts/design_field.py $(DESIGN_JSON) $(1))
RTL := $(call field,files)
DEFINES := $(shell python3 scripts/design_field.py --optional $(DESIGN_JSON) defines)
CLOCKS := $(call field,clocks.port)
BENCH_TOP := $(call field,bench.top)
BENCH_FILES := $(call field,bench.files)
BENCH_INC := $(call field,bench.inc)
SIM_MODELS := $(wildcard sim/*.v)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC := constraints/func.sdc

# Both functional grades read one SDC that takes the core period in ps from MBP_CORE_PERIOD (847
# in the mode func, 800 in func_1250). Synthesis and the flow repair against the faster grade,
# whose constraints are tighter than the slower one's on every path and equal in hold.
export MBP_CORE_PERIOD := 800
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
SIGNOFF_INPUTS := $(SIGNOFF_CONFIG) $(SIGNOFF_LIMITS) $(DESIGN_JSON) $(CONSTRAINTS)

include tools/synth.mk
-include tools/pnr.mk

# Own checks and the hand-off, each in a fragment of its own; the commands of the tools they run stand in tools/
-include $(sort $(filter-out tools/synth.mk tools/pnr.mk,$(wildcard tools/*.mk)))
-include $(sort $(wildcard checks/*.mk))

# Placed and routed layout and their netlists, from the physical flow
PLACED_DEF ?= $(PNR_DIR)/placed.def
PLACED_NETLIST ?= $(PNR_DIR)/placed.v
FINAL_NETLIST ?= $(PNR_DIR)/final.v

.PHONY: all synth count equiv equiv-placed equiv-final early early-synth check-bench model sim unit-ahb \
	test-vt-share check-tools ci ci-one ci-base ci-final ci-model signoff signoff-one release release-one own-checks pin-order interface-timing

all: synth count

# Synthesis
synth:
	@test -n "$(RTL)" || { echo "no RTL listed in $(DESIGN_JSON)" >&2; exit 1; }
	$(HASHRUN) -o $(SYNTH_NETLIST) -k "$(SYNTH_VERSION) period $(MBP_CORE_PERIOD)" -l $(SYNTH_DIR)/synth.log \
	    $(SYNTH_DIR)/inputs.sha256 $(RTL) $(SYNTH_SDC) $(SYNTH_SCRIPT) -- $(SYNTH_COMMAND)

count: synth
	$(HASHRUN) -l $(SYNTH_DIR)/count.txt $(SYNTH_DIR)/count.sha256 \
	    $(SYNTH_NETLIST) $(SYNTH_DIR)/results.txt scripts/vt_share.py -- \
	    sh -c 'cat $(SYNTH_DIR)/results.txt && python3 scripts/vt_share.py $(SYNTH_NETLIST)'

# Equivalence with the RTL
equiv: synth
	$(HASHRUN) -k "$(EQUIV_VERSION)" -l $(BUILD)/equiv/run.log $(BUILD)/equiv.sha256 \
	    $(RTL) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_SCRIPT) -- \
	    $(EQUIV_COMMAND) $(BUILD)/equiv $(SYNTH_NETLIST) $(SYNTH_DIR)/stages "$(CLOCKS)"

equiv-placed: synth place
	$(HASHRUN) -k "$(EQUIV_VERSION)" -l $(BUILD)/equiv-placed/run.log $(BUILD)/equiv-placed.sha256 \
	    $(RTL) $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_SCRIPT) -- \
	    $(EQUIV_COMMAND) $(BUILD)/equiv-placed $(PLACED_NETLIST) $(SYNTH_DIR)/stages "$(CLOCKS)" scan

equiv-final: synth final
	$(HASHRUN) -k "$(EQUIV_VERSION)" -l $(BUILD)/equiv-final/run.log $(BUILD)/equiv-final.sha256 \
	    $(RTL) $(FINAL_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_SCRIPT) -- \
	    $(EQUIV_COMMAND) $(BUILD)/equiv-final $(FINAL_NETLIST) $(SYNTH_DIR)/stages "$(CLOCKS)" scan

# Constraints and taps before routing
early: place
	$(HASHRUN) -l $(BUILD)/signoff-early.log $(BUILD)/signoff-early.sha256 \
	    $(PLACED_DEF) $(SIGNOFF_INPUTS) -- \
	    signoff run -j 4 $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

early-synth: synth
	$(HASHRUN) -l $(BUILD)/signoff-early-synth.log $(BUILD)/signoff-early-synth.sha256 \
	    $(SYNTH_NETLIST) $(SIGNOFF_INPUTS) -- \
	    signoff run -j 4 $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff-early-synth

# RTL, bench and lock
check-bench:
	$(HASHRUN) -l $(BUILD)/signoff-bench.log $(BUILD)/signoff-bench.sha256 \
	    $(SIGNOFF_INPUTS) rtl tb sim -- \
	    signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

model:
	$(MAKE) -C model

sim:
	$(HASHRUN) -k "$(SIM_VERSION)" -l $(BUILD)/sim/sim.log $(BUILD)/sim/inputs.sha256 \
	    $(RTL) $(SIM_MODELS) tb $(DESIGN_JSON) scripts/bench_runs -- \
	    scripts/bench_runs $(DESIGN_JSON) $(SIM_COMMAND)

# AHB-Lite slave, crossing and register block on their own. Its make runs one step at a time
# because each build already compiles on three threads.
unit-ahb:
	$(MAKE) -j 1 -C tests/unit/ahb

# Project checks
test-vt-share:
	python3 scripts/vt_share.py tests/cases/vt_share_under.v
	status=0; python3 scripts/vt_share.py tests/cases/vt_share_over.v || status=$$?; \
	    test $$status -eq 1 || { echo "vt_share.py passed a netlist over the SLVT limit" >&2; exit 1; }

check-tools: check-synth-tools
	@command -v signoff >/dev/null || { echo "signoff is not installed" >&2; exit 1; }

# The final revision's utilization, and its signed outline, pins and macros against the base's
FINAL_CHECKS := $(if $(filter final,$(REVISION)),utilization layout-compare layout-compare-broken)

# The base netlist against the RTL of the freeze, which only the base revision has
FROZEN_TARGETS := $(if $(filter base,$(REVISION)),equiv-frozen)

# Continuous integration of one revision, in order. Both revisions run their flow to the routed
# layout, which has no ECO, so their spares and macro clock gates are checked there. The final
# revision's testbench must also catch every mutant of CONTROL bit 1 and ECO level 1, and it reports
# its utilization of the row area.
CI_STEPS := check-tools test-vt-share check-bench sim revision-mutants $(if $(filter final,$(REVISION)),implied-mutants) \
	macro-gating macro-gating-broken late-read late-read-broken synth count equiv $(FROZEN_TARGETS) place early equiv-placed floorplan-check \
	route-check spares-check spares-check-broken equiv-final macro-gating-netlist macro-gating-netlist-broken \
	$(if $(filter final,$(REVISION)),utilization)
ci-one: SPARES_DEF = $(BUILD)/pnr/final.def
ci-one: $(CI_STEPS)

# Both revisions and the models side by side, each in its own make on its own thread count, then
# the final revision's outline, pins and macros against the base's. The models, and then the
# AHB-Lite unit testbench, keep at most three threads busy, the three that the base's eight and the
# final's four leave on 15 cores.
ci:
	$(MAKE) -j 3 --output-sync=recurse ci-base ci-final ci-model
	$(MAKE) REVISION=final layout-compare layout-compare-broken

ci-base ci-final: ci-%:
	$(MAKE) -j 1 REVISION=$* ci-one

ci-model: model
	$(MAKE) -C model variants
	$(MAKE) unit-ahb

# Sign-off of both revisions, one after the other, because only one whole sign-off run fits the
# machine at a time. Each signs its routed level after the ECO and then runs the project's own
# checks on the same layout, outside CI. The sign-off configurations name the ECO's DEF and GDS.
# SIGNOFF_RECORD=--record writes each run's figures to runs/signoff.csv, which the release holds
# them to.
SIGNOFF_RECORD ?=

# The final revision's sign-off and own checks compare its outline and pins with the base's signed
# layout, which is built first.
FROZEN_START := $(if $(filter final,$(REVISION)),base-layout)

.PHONY: base-layout
base-layout:
	$(MAKE) REVISION=base eco

signoff:
	$(MAKE) REVISION=base signoff-one
	$(MAKE) REVISION=final signoff-one

signoff-one: synth eco pin-order $(FROZEN_START)
	-signoff run -j 4 $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out $(BUILD)/signoff 2>&1 | tee $(BUILD)/signoff.log
	$(MAKE) -k own-checks CLOCK_DEF=$(ECO_DIR)/final.def NETSIM_NETLIST=$(ECO_DIR)/final.v \
	    LAYOUT_BASE_DEF=build/eco/final.def LAYOUT_FINAL_DEF=$(ECO_DIR)/final.def
	tail -1 $(BUILD)/signoff.log | grep -q '^SIGNOFF \(PASS\|OPEN\)'

# Release of both revisions: the views of each signed layout and the chip-level route of its
# abstract, then the sign-off's release bars, which allow no open item and hold the figures to
# runs/signoff.csv
release:
	$(MAKE) REVISION=base release-one
	$(MAKE) REVISION=final release-one

release-one: synth handoff interface-timing abstract-route abstract-route-broken $(FROZEN_START)
	signoff run -j 4 $(SIGNOFF_CONFIG) --release --out $(BUILD)/signoff-release 2>&1 \
	    | tee $(BUILD)/signoff-release.log
	tail -1 $(BUILD)/signoff-release.log | grep -q '^SIGNOFF PASS'

# SLVT share of the signed netlist, against the same 35% as the synthesized one
.PHONY: vt-share-routed
vt-share-routed: eco
	python3 scripts/vt_share.py $(ECO_DIR)/final.v

own-checks: count vt-share-routed $(FINAL_CHECKS) floorplan-check route-check scan-flush scan-flush-broken xprop-reset \
	macro-gating-netlist macro-gating-netlist-broken \
	xprop-reset-broken clock-tree clock-tree-broken spares-check spares-check-broken $(FROZEN_TARGETS) \
	$(addsuffix -broken,$(FROZEN_TARGETS))

# Hand-off: the pin order from the routed layout, which sign-off compares with the committed copy,
# and the interface timing that the views give
pin-order: $(HANDOFF_STAGE)
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/pin_order.py $(HANDOFF_DEF) $(HANDOFF_DIR)/pin_order.csv

interface-timing: handoff
	for mode in func func_1250; do for corner in slow fast; do \
	    status=0; VIEWS_DIR=$(HANDOFF_DIR) MODE=$$mode CORNER=$$corner \
	        sta -no_splash -exit scripts/interface_timing.tcl \
	        > $(HANDOFF_DIR)/interface_timing_$${mode}_$$corner.txt 2>&1 || status=$$?; \
	    cat $(HANDOFF_DIR)/interface_timing_$${mode}_$$corner.txt; \
	    test $$status -eq 0 || exit 1; \
	done; done
