ECO2_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO2_FLOW)/../ibc_top_eco1/config.mk

# The final stage starts from the routed top of ECO 1, with the netlist edits, placement and
# routing of ECO 1 and the top's timing ECO after them.
export ECO_NAME = eco2
# The few new gates serve reset stages in the south channel and in the column channels, so they
# join no region and take free sites beside their neighbours.
export ECO_REGION =
# shift constraints that time scan_en, for the timing ECO
export ECO_SDC_SHIFT = constraints/ibc_top_eco2_shift.sdc
# A port buffer and two delay cells at the root of the scan_en trunk: each delay cell gives about
# 35 ps at FF against a miss of up to 36 ps, and 71 ps at SS out of a setup slack of almost 6 ns
# in shift.
export ECO_EDITS_TCL = $(ECO2_FLOW)/scan_enable.tcl
export ECO_SCAN_ENABLE_BUFFER = BUFx2_ASAP7_75t_R
export ECO_SCAN_ENABLE_CELL = HB4xp67_ASAP7_75t_R
export ECO_SCAN_ENABLE_CELLS = 2
