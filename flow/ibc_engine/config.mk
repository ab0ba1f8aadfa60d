ENGINE_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(ENGINE_FLOW)/../..)

export DESIGN_NAME = ibc_engine
export DESIGN_NICKNAME = ibc_engine
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/ibc_engine/synth.v
export FUNC_SDC = $(PROJECT_ROOT)/constraints/ibc_engine_func.sdc
export SDC_FILE ?= $(FUNC_SDC)
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

BANKS = fakeram_256x128 fakeram7_128x64 fakeregfile_64x64
BANK_LIBS = $(foreach bank,$(BANKS),$(PLATFORM_DIR)/lib/NLDM/$(bank).lib)
export ADDITIONAL_LEFS = $(foreach bank,$(BANKS),$(PLATFORM_DIR)/lef/$(bank).lef)
export ADDITIONAL_LIBS = $(BANK_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# corners, slow for setup and fast for hold, typical for the timing view alone
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_LIBS)

# floorplan
include $(ENGINE_FLOW)/outline.mk
export FOOTPRINT_TCL = $(ENGINE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(ENGINE_FLOW)/banks.tcl
# Rows and placement blockages stop 2 um short of the banks' pin edges, which leaves the pins
# reachable on M4. Above and below the banks 1.08 um is enough.
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ENGINE_FLOW)/pdn_post.tcl

# routing layers, M1 to M6 within the engine
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
# Of target densities from 0.45 to 0.75, 0.55 gave the best placed slack on the engine.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/write_placed_def.tcl

# clock tree
export PRE_CTS_TCL = $(ENGINE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(ENGINE_FLOW)/cts_post.tcl
# The tree is built from SLVT buffers, since its latency stands inside every station path of the
# top. On the same placement the slow-corner latency fell from about 300 ps to 210 ps.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
# in ps, the unit of the constraints
# Repair aims 20 ps past setup, because with the faster tree and no margin the sign-off slack fell
# from +30 ps to +22 ps.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# routing and finish
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/write_global_route_def.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/write_routed_def.tcl
