# Simulator command of the netlist checks in checks/netsim.mk

# Four states from X, specify blocks off, two threads: $(call NETSIM_RUN,TOP,FILE_LIST)
NETSIM_RUN = poppy sim --threads 2 --build-threads 2 -nospecify --seed 1 --top $(1) -f $(2)
