# hand-off views of both levels and of the ECO tops, from the routed layouts
VIEWS_OUT ?= build/views
VIEW_THREADS ?= $(THREADS)
VIEW_MODES := func mbist shift
VIEW_CORNERS := slow typical fast
VIEW_DIR = $(VIEWS_OUT)/$(LEVEL)
VIEW_WORK = $(abspath $(VIEWS_OUT))/work/$(LEVEL)
ENGINE_VIEWS := build/ibc_engine/views

FAST_CELL_LIBS = $(subst _SS_,_FF_,$(CELL_LIBS))
VIEW_SLOW_LIBS_ibc_engine = $(CELL_LIBS) $(MACRO_LIBS)
VIEW_FAST_LIBS_ibc_engine = $(FAST_CELL_LIBS) $(MACRO_LIBS)
VIEW_SLOW_LIBS_ibc_top = $(CELL_LIBS) $(ENGINE_VIEWS)/ibc_engine_slow.lib
VIEW_FAST_LIBS_ibc_top = $(FAST_CELL_LIBS) $(ENGINE_VIEWS)/ibc_engine_fast.lib

.PHONY: views
views:
	$(SUBMAKE) layout LEVEL=ibc_engine

	# engine views again only where the engine's GDS has changed
	cmp -s build/ibc_engine/final.gds $(ENGINE_VIEWS)/ibc_engine.gds || $(SUBMAKE) abstract LEVEL=ibc_engine

	$(SUBMAKE) layout LEVEL=ibc_top
	$(SUBMAKE) views-from-layouts
	$(SUBMAKE) eco-views ECO=eco1
	$(SUBMAKE) eco-views ECO=eco2

# views of the layouts as they stand, whatever their stamps say
.PHONY: views-from-layouts
views-from-layouts:
	for level in $(LEVELS); do
	  $(SUBMAKE) level-views LEVEL=$$level
	done
	status=0
	python3 scripts/check_views.py --level ibc_engine --views $(VIEWS_OUT)/ibc_engine \
	  --allow signoff/ibc_engine.toml || status=1
	python3 scripts/check_views.py --level ibc_top --views $(VIEWS_OUT)/ibc_top --allow signoff/ibc_top.toml \
	  --block ibc_engine --instances 8 --block-views $(VIEWS_OUT)/ibc_engine || status=1
	exit $$status

LAYOUT_FINAL = $(call results,$(LAYOUT_WORK))
LEVEL_VIEW_INPUTS = $(addprefix $(OUT)/final.,odb gds def v) $(LAYOUT_FINAL)/6_final.sdc \
	$(wildcard constraints/$(LEVEL)_*.sdc) $(SHIFT_SDC) $(VIEW_SLOW_LIBS_$(LEVEL)) $(VIEW_FAST_LIBS_$(LEVEL)) \
	$(wildcard $(ENGINE_VIEWS)/*) scripts/extract_spef.tcl scripts/write_mode_sdc.tcl scripts/pin_order.py \
	mk/views.mk tools/tools.mk

.PHONY: level-views
level-views: require-level
	for file in final.odb final.gds final.def final.v; do
	  [ -f $(OUT)/$$file ] || { echo "$(LEVEL): missing $(OUT)/$$file, run make layout LEVEL=$(LEVEL)"; exit 1; }
	done
	$(call unchanged,$(VIEWS_OUT)/.$(LEVEL).sha256 --settings '$(LEVEL) $(VIEW_MODES) $(VIEW_CORNERS)' \
	  --out $(VIEW_DIR)/$(LEVEL).lef --out $(VIEW_DIR)/$(LEVEL).gds $(LEVEL_VIEW_INPUTS))
	rm -rf $(VIEW_DIR) $(VIEW_WORK)
	mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	echo "views of $(LEVEL) in $(VIEW_DIR), logs in $(VIEW_WORK)"

	cp $(OUT)/final.gds $(VIEW_DIR)/$(LEVEL).gds
	cp $(OUT)/final.v $(VIEW_DIR)/$(LEVEL).v

	# parasitics
	for corner in $(VIEW_CORNERS); do
	  VIEW_THREADS=$(VIEW_THREADS) LAYOUT_DB=$(OUT)/final.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_CORNER=$$corner VIEW_SPEF=$(VIEW_DIR)/$(LEVEL)_$$corner.spef \
	    $(call route_script,scripts/extract_spef.tcl) > $(VIEW_WORK)/spef_$$corner.log 2>&1 \
	    || { tail -5 $(VIEW_WORK)/spef_$$corner.log; exit 1; }
	done

	# constraints of each mode, with the port budgets tied to a register of the routed tree
	$(call define_mode_sdc,$(LEVEL))
	for mode in $(VIEW_MODES); do
	  VIEW_THREADS=$(VIEW_THREADS) LAYOUT_DB=$(OUT)/final.odb \
	  SLOW_LIBS='$(VIEW_SLOW_LIBS_$(LEVEL))' FAST_LIBS='$(VIEW_FAST_LIBS_$(LEVEL))' \
	  SLOW_SPEF=$(VIEW_DIR)/$(LEVEL)_slow.spef FAST_SPEF=$(VIEW_DIR)/$(LEVEL)_fast.spef \
	  MODE_SDC=$$(mode_sdc $$mode) VIEW_SDC=$(VIEW_DIR)/$(LEVEL)_$$mode.sdc \
	    $(call route_script,scripts/write_mode_sdc.tcl) > $(VIEW_WORK)/sdc_$$mode.log 2>&1 \
	    || { tail -5 $(VIEW_WORK)/sdc_$$mode.log; exit 1; }
	done

	# abstract and timing views
	$(ABSTRACT_$(LEVEL))

	python3 scripts/pin_order.py --level $(LEVEL) --def $(OUT)/final.def --out $(VIEW_DIR)/$(LEVEL)_pin_order.csv
	$(STAMP) commit $(VIEWS_OUT)/.$(LEVEL).sha256

# The engine's views are the ones that the top was laid out against.
ABSTRACT_ibc_engine = cp $(ENGINE_VIEWS)/ibc_engine.lef $(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEWS)/ibc_engine_$(corner).lib) $(VIEW_DIR)/

# The top's views are made as make abstract makes the engine's, one session a corner and from
# the final constraints without their port drivers, in a work folder that links the routed
# results. The top's flow settings name no typical libraries, so they are given here.
ABSTRACT_RESULTS = $(call results,$(VIEW_WORK)/abstract)
TOP_TYPICAL_LIBS = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(ENGINE_VIEWS))/ibc_engine_typical.lib'

define ABSTRACT_ibc_top
	mkdir -p $(ABSTRACT_RESULTS)
	for file in 6_final.odb 6_final.gds 6_final.def 6_final.v; do
	  ln -s $(LAYOUT_FINAL)/$$file $(ABSTRACT_RESULTS)/$$file
	done
	sed '/^set_driving_cell/d' $(LAYOUT_FINAL)/6_final.sdc > $(ABSTRACT_RESULTS)/6_final.sdc
	for corner in $(VIEW_CORNERS); do
	  ln -sf $(abspath $(VIEW_DIR))/$(LEVEL)_$$corner.spef $(ABSTRACT_RESULTS)/6_final.spef
	  $(call flow_make,$(VIEW_WORK)/abstract) NUM_CORES=$(VIEW_THREADS) CORNERS=$$corner $(TOP_TYPICAL_LIBS) \
	    do-generate_abstract > $(VIEW_WORK)/abstract_$$corner.log 2>&1 || { tail -5 $(VIEW_WORK)/abstract_$$corner.log; exit 1; }
	  cp $(ABSTRACT_RESULTS)/$(LEVEL)_$$corner.lib $(VIEW_DIR)/
	done
	cp $(ABSTRACT_RESULTS)/$(LEVEL).lef $(VIEW_DIR)/
endef

# pin order of both routed levels, kept in the documents
.PHONY: pin-order
pin-order:
	for level in $(LEVELS); do
	  python3 scripts/pin_order.py --level $$level --def build/$$level/final.def --out doc/pin_order_$$level.csv
	  echo "doc/pin_order_$$level.csv from build/$$level/final.def"
	done

# The engine's budget tables take the clock at the engine pins from the top's sign-off
# parasitics, because the router's own extraction puts the pins up to 37 ps earlier.
BUDGET_OUT ?= $(VIEWS_OUT)/budgets
TOP_PARASITICS ?= build/signoff/ibc_top/parasitics
ENGINE_SIGNOFF ?= build/signoff/ibc_engine/report.json

engine_clock_pins = VIEW_THREADS=$(VIEW_THREADS) LAYOUT_DB=build/ibc_top/final.odb CORNER_LIBS='$(3)' \
	CORNER_SPEF=$(TOP_PARASITICS)/$(2).spef MODE_SDC=constraints/ibc_top_func.sdc \
	CLOCK_PINS=$(BUDGET_OUT)/engine_clock_$(1).tsv BLOCK=ibc_engine BLOCK_CLOCK=clk \
	$(call route_script,scripts/engine_clock_pins.tcl) > $(BUDGET_OUT)/engine_clock_$(1).log 2>&1 \
	|| { tail -5 $(BUDGET_OUT)/engine_clock_$(1).log; exit 1; }

.PHONY: engine-budgets
engine-budgets:
	[ -f $(VIEWS_OUT)/ibc_engine/ibc_engine_func.sdc ] || { echo "no engine views in $(VIEWS_OUT), run make views"; exit 1; }
	mkdir -p $(BUDGET_OUT)
	$(call engine_clock_pins,slow,SS,$(VIEW_SLOW_LIBS_ibc_top))
	$(call engine_clock_pins,fast,FF,$(VIEW_FAST_LIBS_ibc_top))
	python3 scripts/engine_budgets.py --views $(VIEWS_OUT)/ibc_engine --signoff $(ENGINE_SIGNOFF) \
	  --clock-pins $(BUDGET_OUT)/engine_clock_slow.tsv $(BUDGET_OUT)/engine_clock_fast.tsv > $(BUDGET_OUT)/engine_budgets.rst
	echo "engine budget tables in $(BUDGET_OUT)/engine_budgets.rst"
