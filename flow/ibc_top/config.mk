TOP_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

export DESIGN_NAME = ibc_top
export DESIGN_NICKNAME = ibc_top
export PLATFORM = asap7

# netlist, constraints and the engine's views
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/ibc_top/synth.v
export FUNC_SDC = $(PROJECT_ROOT)/constraints/ibc_top_func.sdc
export SDC_FILE ?= $(FUNC_SDC)
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
ENGINE_VIEWS ?= $(PROJECT_ROOT)/build/ibc_engine/views
export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/ibc_engine.lef
export ADDITIONAL_GDS = $(ENGINE_VIEWS)/ibc_engine.gds
export GDS_ALLOW_EMPTY = fake.*

# corners, slow for setup and fast for hold
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(ENGINE_VIEWS)/ibc_engine_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(ENGINE_VIEWS)/ibc_engine_fast.lib)

# floorplan
include $(TOP_FLOW)/outline.mk
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/region_trees.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_post.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/common/write_floorplan_def.tcl

# routing layers, M1 to M7 at the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# clock nets above the register leaves stay off M4, which the west edge pins crowd
export MIN_CLK_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.60
# Timing-driven placement rebuffers long nets along the channels round the engines, which strings
# the loads beside a driver at the end of a chain. Placement goes by wire length and fences, and
# timing is repaired after the clock tree.
export GPL_TIMING_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/write_placed_def.tcl

# clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# port buffers stay through setup repair, since sign-off wants one at every port
export SKIP_BUFFER_REMOVAL = 1
export HOLD_SLACK_MARGIN = 10

# routing and finish
# The repair after global routing buffered 14,000 nets that run into or over the engines, against
# crosstalk that no limit asks for, and the routes then overflowed. Timing is repaired once, after
# the clock tree.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_post.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/write_routed_def.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report_pre.tcl
# most rounds of the clock trim on extracted wires before the final report
export CLOCK_TRIM_ROUNDS = 6

# post-route timing ECO, after the clock trim
# Its timer read the same slacks as sign-off to 0.01 ps over the 100 worst ends of every check on
# the layout of release 1.0 (runs/top_eco.rst), so the margins only cover that rounding. The hold
# uncertainty of 8 ps is in the constraints that both read.
export ECO_SETUP_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.1
export ECO_ROUNDS = 4
