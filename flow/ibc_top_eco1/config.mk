ECO_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO_FLOW)/../ibc_top/config.mk

# The final stage starts from the routed top of release 1.1. Its netlist edits, placement and
# routing come first, then the timing ECO of the top with its settings.
export PRE_FINAL_REPORT_TCL = $(ECO_FLOW)/final_report_pre.tcl
# the north channel takes the error counts, beside the ERROR bits and the register file
export ECO_REGION = north_channel
# Setup in hand at the new and changed registers after their repair. With 5 ps the reroute after
# the last round took it back to -2.2 ps, which the timing ECO that follows cannot mend.
export ECO_REPAIR_SETUP_MARGIN = 15
export ECO_REPAIR_ROUNDS = 4
export ECO_NAME = eco1
# registers on each new clock leaf: one stream's count
export ECO_CLOCK_FANOUT = 16
# sites left free on each side of a new cell when it is legalized
export ECO_PADDING = 2
# Clock-pin slew at TT, in ps, above which a leaf driver takes a faster flavour: 2 ps under
# sign-off's 60 ps, for the timing ECO's routing that follows.
export ECO_CLOCK_SLEW = 58
# the top's placement density, which the final stage does not see under its own name
export ECO_PLACE_DENSITY = $(PLACE_DENSITY)
