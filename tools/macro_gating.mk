# Simulator commands of the macro gating check in checks/macro_gating.mk

# The bench with the probe as a second top, three threads: $(call MACRO_GATING_RUN,FILE_LIST)
MACRO_GATING_RUN = poppy sim --threads 3 --build-threads 3 --top $(BENCH_TOP) --top macro_gating_probe -seed 1 \
	$(addprefix -D ,$(DEFINES)) $(addprefix -I ,$(BENCH_INC)) -f $(1)

# The same on a netlist, with specify blocks off as in NETSIM_RUN
MACRO_GATING_NETSIM = poppy sim --threads 3 --build-threads 3 -nospecify --top $(BENCH_TOP) --top macro_gating_probe \
	-seed 1 $(addprefix -D ,$(DEFINES)) $(addprefix -I ,$(BENCH_INC)) -f $(1)
