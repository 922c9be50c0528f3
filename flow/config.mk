# YARDANG-MBP physical flow on ASAP7

export PLATFORM = asap7
export DESIGN_NAME = yardang_mbp
export DESIGN_NICKNAME = yardang_mbp

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/yardang_mbp.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# Libraries: the netlist mixes LVT and SLVT, and the macros have one view for both corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export MBP_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MBP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MBP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# The port drivers of the constraints are RVT buffers: their library is read for timing alone.
DRIVER_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call DRIVER_LIB,SS) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call DRIVER_LIB,FF) $(ADDITIONAL_LIBS)

# Floorplan
# Outline frozen at the RTL freeze (commit 9f5a81e), as the floorplan script derived it from that
# netlist at 58% of the row area: core 233.28 x 155.52 um, die 236.52 x 157.68 um (37,294.5 um2).
# The outline never grows; the script still prints what a netlist would ask for.
export CORE_AREA = 1.620 1.080 234.900 156.600
export DIE_AREA = 0 0 236.520 157.680
export MBP_UTILIZATION = 0.58
export MBP_ASPECT_RATIO = 1.5
export MBP_SCAN_CELL = SDFH
export MACRO_PLACE_HALO = 0 0
export MBP_MACRO_GAP_TRACKS = 4
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# Every signal pin stays where release 1.0 handed it to chip integration, as its pin order lists
# it. The pins are placed at the floorplan, so that global placement sees them, and checked again
# after the scan hook.
export MBP_BASE_PINS = $(PROJECT_ROOT)/doc/pin_order.csv
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins_base.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/keepouts.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Routing layers: signals on M2 to M7, M8 and M9 for the grid alone
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export MBP_ROUTING_ADJUSTMENT = M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.15 M7 0.15
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl

# Power grid
export MBP_M5_STRAP = 0.12 0.072 5.4
export MBP_M6_STRAP = 0.288 0.096 10.8
export MBP_M7_STRAP = 0.544 0.544 21.6
export MBP_M8_STRAP = 1.6 1.6 21.6
export MBP_M9_STRAP = 1.6 1.6 21.6

# Placement
export MBP_SCAN_CHAINS = 16
export MBP_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export MBP_SYNC_PATTERN = *sync*
export MBP_PORT_BUFFER = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_pins_base.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place.tcl
export PLACE_DENSITY = 0.62

# Spare cell islands: grid pitch in um, and the units that get an island of their own (island
# name, instance prefix)
export MBP_SPARE_PITCH = 40
export MBP_SPARE_UNITS = publisher u_publisher regs u_regs ingress u_ingress

# Clock tree, routing and the final stages, which the floorplan and placement do not read
include $(FLOW_SCRIPTS)/route.mk
