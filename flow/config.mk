PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(PROJECT)/flow/scripts

export DESIGN_NAME = pwl
export DESIGN_NICKNAME = pwl
export PLATFORM = asap7

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT)/constraints/pwl.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The RTL default is one setup multiplier lane. SETUP_LANES=2 on make's command line selects two.
ifneq ($(SETUP_LANES),)
export VERILOG_TOP_PARAMS = SETUP_LANES $(SETUP_LANES)
endif

# Synthesis maps at the slow corner. The stock adder map and a single Vt leave the multipliers well short of
# 800 MHz, so adders are left to ABC and three Vt flavors are offered. LVT comes first, which gives the flops
# and the clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0
# Hold is repaired to 10 ps. At 5 ps the routed block signed off with 0.36 ps (signoff-2, the estimate after global
# route against the extraction), and a parent's flat timing reads hold inside a block a few ps worse than the block
# alone.
export HOLD_SLACK_MARGIN = 10

# FLOORPLAN
# The outline follows the synthesized netlist: outline.py writes DIE_AREA and CORE_AREA after synthesis.
-include $(WORK_HOME)/outline.mk
export PIN_ORDER_FILE = $(PROJECT)/flow/pins/pwl.pins
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/slices.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/check_slices.tcl
export PLACE_DENSITY = 0.62

# CLOCK TREE
# Port delays follow the tree, so timing repair waits for POST_CTS_TCL, which reads the SDC again.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_start.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PWL_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_done.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route_start.tcl
export ROUTE_CORES ?= 12

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_start.tcl
