# YARDANG-MBP final revision: the base's settings on the base's outline, pins and macro places
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Placement
# The final netlist fills 62.4% of the row area where the base's filled 57.7% (make utilization on
# RTL commit 1d64d55, and the base's floorplan log), so the target density keeps the base's ratio
# to it: 0.62 x 62.4 / 57.7 = 0.67.
export PLACE_DENSITY = 0.67

# The conflation buffer gets a spare island of its own.
export MBP_SPARE_UNITS = publisher u_publisher conflate gen_conflation.u_conflate regs u_regs \
  ingress u_ingress
