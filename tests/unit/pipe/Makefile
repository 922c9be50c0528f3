# Unit testbench of the ingress and level-update pipeline
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_pipe
RTL := $(ROOT)/rtl/mbp_ingress.v $(ROOT)/rtl/mbp_level_pipe.v
STUBS := mbp_sram_256x64.sv mbp_clock_gate.sv
SEED ?= 1
DEPTHS ?= 8 4 10
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all lint pipe test

all: lint pipe test

lint:
	verilator --lint-only -Wall --top-module mbp_level_pipe $(ROOT)/rtl/mbp_level_pipe.v $(STUBS)
	verilator --lint-only -Wall --top-module mbp_ingress $(ROOT)/rtl/mbp_ingress.v

# pipe alone, driven by the testbench's own issue logic
pipe:
	mkdir -p $(BUILD)
	for depth in $(DEPTHS); do \
	  verilator $(VERILATOR_FLAGS) --top-module tb_pipe -GDEPTH=$$depth -GUSE_INGRESS=0 \
	    --Mdir $(BUILD)/pipe_$$depth $(ROOT)/rtl/mbp_level_pipe.v $(STUBS) tb_pipe.sv >/dev/null && \
	  $(BUILD)/pipe_$$depth/Vtb_pipe +seed=$(SEED) || exit 1; \
	done

# ingress and pipe, with the testbench checking every issue decision
test:
	mkdir -p $(BUILD)
	for depth in $(DEPTHS); do \
	  verilator $(VERILATOR_FLAGS) --top-module tb_pipe -GDEPTH=$$depth -GUSE_INGRESS=1 \
	    --Mdir $(BUILD)/ingress_$$depth $(RTL) $(STUBS) tb_pipe.sv >/dev/null && \
	  $(BUILD)/ingress_$$depth/Vtb_pipe +seed=$(SEED) || exit 1; \
	done
