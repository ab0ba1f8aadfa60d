# clock latency and port register skew of a routed level, one session a corner
CLOCK_CORNERS ?= slow typical fast
CLOCK_OUT = $(OUT)/clock_latency
CLOCK_LAYOUT ?= $(OUT)/final.def
# The top's engines count from their mean register arrival of each corner, the figures that the
# layout balances to; the engine itself needs none.
block_insertion_ibc_top = $$(echo "source flow/ibc_top/engine_insertion.tcl; puts \$$::engine_arrival($(1))" | tclsh)

# The router's own timer read layout run clock 4 with sign-off's parasitics
# 18 ps later at the mean and 18 ps narrower than sign-off, so the check
# runs in OpenROAD on the routed DEF, as sign-off does.
.PHONY: clock-latency
clock-latency: require-level
	[ -f $(CLOCK_LAYOUT) ] || { echo "$(LEVEL): missing $(CLOCK_LAYOUT), run make layout"; exit 1; }
	mkdir -p $(CLOCK_OUT)
	status=0
	for corner in $(CLOCK_CORNERS); do
	  CLOCK_TOP=$(LEVEL) CLOCK_CORNER=$$corner CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_SDC=$(SDC) \
	  CLOCK_BLOCK_INSERTION=$(call block_insertion_$(LEVEL),$$corner) \
	  CLOCK_PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_REPORT=$(CLOCK_OUT)/$$corner.txt \
	    openroad -exit -no_splash scripts/clock_latency.tcl > $(CLOCK_OUT)/$$corner.log 2>&1 || status=1
	  grep -E '^(pass|FAIL|crossing)  ' $(CLOCK_OUT)/$$corner.log || true
	  grep -qE '^clock latency (passes|fails)' $(CLOCK_OUT)/$$corner.log \
	    || { echo "FAIL  clock latency at the $$corner corner gave no verdict"; tail -5 $(CLOCK_OUT)/$$corner.log; status=1; }
	done
	exit $$status
