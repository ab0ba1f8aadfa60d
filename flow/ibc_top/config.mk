TOP_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

export DESIGN_NAME = ibc_top
export DESIGN_NICKNAME = ibc_top
export PLATFORM = asap7

# netlist, constraints and the engine's views
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/ibc_top/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ibc_top_func.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
ENGINE_VIEWS ?= $(PROJECT_ROOT)/build/ibc_engine
export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/ibc_engine.lef

# corners, slow for setup and fast for hold
# The engine's timing views join once they exist. Until then paths into and out of the engines
# are not timed, and only the abstract places them.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(ENGINE_VIEWS)/ibc_engine_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(ENGINE_VIEWS)/ibc_engine_fast.lib)

# floorplan
include $(TOP_FLOW)/outline.mk
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/common/write_floorplan_def.tcl

# routing layers, M1 to M7 at the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/write_placed_def.tcl
