# DESIGN
export DESIGN_NAME = lyrebird_sch
export DESIGN_NICKNAME = lyrebird_sch
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Synthesis writes the netlist and a copy of the functional SDC that leaves scan_en free.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/lyrebird_sch.v
export SDC_FILE ?= $(PROJECT_DIR)/build/synth/lyrebird_sch.sdc
export SCH_SDC_FILE = $(SDC_FILE)

# LIBRARIES
# Flops and clock buffers come from the first Vt listed. SLVT is there for timing repair only.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The memory release views, built without the withdrawn shape.
-include $(PROJECT_DIR)/build/kit/macros.mk
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# 142.128 x 101.520 um core, 1.4:1, the largest on whole sites and rows whose die stays within 15,000 um2.
export DIE_AREA = 0 0 144.288 103.680
export CORE_AREA = 1.080 1.080 143.208 102.600
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# The placer raises any target under the free area's utilisation to that figure (0.71 in this floorplan),
# so this value takes no effect.
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# CLOCK TREE AND REPAIR
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 8
# The routed ECO pads hold to 11 ps. Its extraction read a memory address input's hold 3.4 ps better than
# sign-off's (release 3.2, run signoff-12: 8.6 against 5.2 ps at FF), whose goal is 6 ps.
export ECO_HOLD_SLACK_MARGIN = 11

# ROUTING
# Signals stay on M2 to M7, M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# The stock repair on global routes is replaced by the hook's own (global_route_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
