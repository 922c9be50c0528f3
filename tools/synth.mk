# Synthesis and equivalence commands, included by the top-level Makefile

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner, LVT and SLVT
SYNTH_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SYNTH_DRIVER_LIB := $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*)
SYNTH_MACRO_LIBS := $(addprefix $(ASAP7_LIB_DIR)/,fakeram_256x64.lib fakeram_256x128.lib fakeram7_256x32.lib)

# Cells barred from synthesis: the platform's congestion list, scan flops (swapped in after the
# floorplan), and flops that have no scan twin
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_COMMAND = env SYNTH_TOP='$(DESIGN)' SYNTH_DEPTH='$(DEPTH)' SYNTH_OUT='$(SYNTH_DIR)' \
	SYNTH_SDC='$(SYNTH_SDC)' SYNTH_RTL='$(RTL)' SYNTH_DEFINES='$(DEFINES)' SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_DRIVER_LIB='$(SYNTH_DRIVER_LIB)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' gatesyn $(SYNTH_SCRIPT)

# Equivalence with the RTL: $(call EQUIV_RUN,SOURCES,DEFINES) takes the reference from other sources
EQUIV_SCRIPT := tools/eqcheck.sh
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null) $(SYNTH_VERSION)
EQUIV_RUN = env SYNTH_TOP='$(DESIGN)' SYNTH_DEPTH='$(DEPTH)' SYNTH_RTL='$(1)' SYNTH_DEFINES='$(2)' \
	SYNTH_LIBS='$(SYNTH_LIBS) $(SYNTH_DRIVER_LIB) $(SYNTH_MACRO_LIBS)' \
	$(EQUIV_SCRIPT)
EQUIV_COMMAND = $(call EQUIV_RUN,$(RTL),$(DEFINES))

# The checker's last line, and how it ends when it finds a difference (2 is no answer)
EQUIV_VERDICT := Verdict:
EQUIV_DIFFERENT := Verdict: NOT-EQUIVALENT
EQUIV_DIFFERENT_STATUS := 1

# Simulator: $(call SIM_RUN,SOURCES) runs the bench on other RTL
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM_THREADS ?= 4
SIM_RUN = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(BENCH_TOP) -seed 1 \
	$(addprefix -D ,$(DEFINES)) $(addprefix -I ,$(BENCH_INC)) $(1) $(SIM_MODELS) $(BENCH_FILES)
SIM_COMMAND = $(call SIM_RUN,$(RTL))

.PHONY: check-synth-tools
check-synth-tools:
	@for tool in gatesyn eqcheck poppy; do \
	    command -v $$tool >/dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	    $$tool --version; \
	done

# The checker's own name for the equivalence targets
.PHONY: eqcheck eqcheck-placed
eqcheck: equiv
eqcheck-placed: equiv-placed
