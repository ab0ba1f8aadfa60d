# Functional ECOs of the top, each on the routed top that the one before it left:
# ECO 1 (per-stream error counts) on release 1.1, ECO 2 (core-reset hold-off) on ECO 1.
ECO ?= eco2
ECO_NAME := $(ECO)
ECO_OUT := build/ibc_top_$(ECO_NAME)
ECO_SRC := $(ECO_OUT)/src

# patches applied in order to the copy, and the layout that each ECO starts from
ECO_PATCHES_eco1 := eco/error_count.patch
ECO_PATCHES_eco2 := $(ECO_PATCHES_eco1) eco/core_reset_hold.patch
ECO_BASE_eco1 := build/ibc_top
ECO_BASE_eco2 := build/ibc_top_eco1
# The layout of ECO 1 keeps the gate names of release 1.1's netlist, not those of ECO 1's, so a
# gate of ECO 1's netlist cannot be found in it by name, and ECO 2 copies every gate of its cones.
ECO_CONE_FLAGS_eco2 := --no-reuse
ECO_BASE_TARGET_eco1 := layout LEVEL=ibc_top
ECO_BASE_TARGET_eco2 := eco-layout ECO=eco1
# ECO 2 times scan_en in shift, which the constraints of release 1.1 and ECO 1 hold constant
ECO_SHIFT_SDC_eco2 := constraints/ibc_top_eco2_shift.sdc
ECO_SHIFT_SDC := $(ECO_SHIFT_SDC_$(ECO_NAME))
ECO_PATCHES := $(ECO_PATCHES_$(ECO_NAME))
ECO_BASE := $(ECO_BASE_$(ECO_NAME))

.PHONY: rtl-files
rtl-files:
	echo $(RTL_FILES)

# The patched copy of the checkout. Its design description names the copy's files from the
# project's root, so that sign-off judges the patched RTL and bench from here.
.PHONY: eco-src
eco-src:
	[ -n "$(ECO_PATCHES)" ] || { echo "no ECO named $(ECO_NAME)"; exit 2; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch
	done
	python3 scripts/eco_design.py --src $(ECO_SRC) design.json > $(ECO_OUT)/design.json

# the copy's top, synthesized with the script and settings of the top
.PHONY: eco-synth
eco-synth: eco-src
	files="$$($(SUBMAKE) -s -C $(ECO_SRC) rtl-files LEVEL=ibc_top)"
	$(SUBMAKE) synth LEVEL=ibc_top OUT=$(ECO_OUT) RTL_FILES="$$(for file in $$files; do printf '%s ' $(ECO_SRC)/$$file; done)"

# The ECO stage on the routed top it starts from: the edits of the new netlist, then the top's
# final stage with its timing ECO, fill and GDS, in a copy of that top's results.
ECO_FLOW_CONFIG := flow/ibc_top_$(ECO_NAME)/config.mk
ECO_WORK = $(abspath $(ECO_OUT))/layout
ECO_RESULTS = $(ECO_WORK)/results/asap7/ibc_top/base
ECO_OBJECTS = $(ECO_WORK)/objects/asap7/ibc_top/base
BASE_RESULTS = $(abspath $(ECO_BASE))/layout/results/asap7/ibc_top/base
ECO_LIBS = $(foreach vt,$(VT_FLAVOURS),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))
ECO_INPUTS = $(ECO_BASE)/synth.v $(ECO_BASE)/final.v build/ibc_engine/final.v $(ECO_BASE)/final.odb $(ECO_OUT)/synth.v \
	$(sort $(wildcard flow/ibc_top_$(ECO_NAME)/* flow/ibc_top_eco1/* flow/ibc_top/*)) scripts/eco_cone.py scripts/gate_netlist.py \
	$(STAGE_SCRIPTS_ibc_top) $(BLOCK_VIEWS_ibc_top) scripts/export_layout.tcl scripts/eco_except.py scripts/eco_clock_slew.tcl tools/tools.mk \
	$(wildcard constraints/ibc_top_$(ECO_NAME)_*.sdc)

.PHONY: eco-layout
eco-layout: LEVEL := ibc_top
eco-layout: FLOW_CONFIG := $(ECO_FLOW_CONFIG)
eco-layout: eco-synth
	$(SUBMAKE) $(ECO_BASE_TARGET_$(ECO_NAME))
	$(call unchanged,$(ECO_OUT)/.layout.sha256 --settings '$(PLACE_SETTINGS) $(ECO_NAME)' \
	  --out $(ECO_OUT)/final.def --out $(ECO_OUT)/final.gds --out $(ECO_OUT)/frozen_except.toml $(ECO_INPUTS))
	rm -rf $(ECO_WORK) $(ECO_OUT)/final.* $(ECO_OUT)/edits.txt $(ECO_OUT)/cone.json $(ECO_OUT)/frozen_except.toml
	mkdir -p $(ECO_RESULTS)
	cp $(BASE_RESULTS)/1_2_yosys.v $(BASE_RESULTS)/1_2_yosys.sdc $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	python3 scripts/eco_cone.py --old $(ECO_BASE)/synth.v --new $(ECO_OUT)/synth.v --layout $(ECO_BASE)/final.v \
	  --block-lef build/ibc_engine/views/ibc_engine.lef --block-netlist build/ibc_engine/final.v $(addprefix --lib ,$(ECO_LIBS)) --prefix $(ECO_NAME) $(ECO_CONE_FLAGS_$(ECO_NAME)) \
	  --edits $(ECO_OUT)/edits.txt --summary $(ECO_OUT)/cone.json | tee $(ECO_OUT)/cone.log
	echo "ECO $(ECO_NAME) on the routed top, logs in $(ECO_WORK)/logs"
	ECO_EDITS=$(abspath $(ECO_OUT))/edits.txt timeout $(TIME_LIMIT) $(call flow_make,$(ECO_WORK)) \
	  -o $(ECO_RESULTS)/6_1_fill.odb -o $(ECO_RESULTS)/6_1_fill.sdc \
	  -o $(ECO_RESULTS)/5_route.sdc finish > $(ECO_OUT)/layout.log 2>&1 || { tail -30 $(ECO_OUT)/layout.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.odb $(ECO_OUT)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_OUT)/final.gds
	LAYOUT_DB=$(ECO_OUT)/final.odb LAYOUT_DEF=$(ECO_OUT)/final.def LAYOUT_NETLIST=$(ECO_OUT)/final.v \
	  $(call route_script,scripts/export_layout.tcl) > $(ECO_OUT)/final.export.log 2>&1
	python3 scripts/eco_except.py --removed $(ECO_OBJECTS)/$(ECO_NAME)_removed.txt --timing $(ECO_OBJECTS)/eco \
	  --start $(ECO_BASE)/final.def --start-name "$(ECO_START_NAME_$(ECO_NAME))" > $(ECO_OUT)/frozen_except.toml
	$(STAMP) commit $(ECO_OUT)/.layout.sha256

ECO_START_NAME_eco1 := release 1.1
ECO_START_NAME_eco2 := ECO 1

.PHONY: eco
eco: eco-layout

# sign-off checks of the function on the patched copy, as for the levels
.PHONY: eco-function
eco-function: eco-src
	$(SIGNOFF) run signoff/ibc_top_$(ECO_NAME).toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(ECO_OUT)/signoff_function

# the project's own checks on the ECO top with the release's engines
.PHONY: eco-checks
eco-checks:
	$(SUBMAKE) project-checks TOP_LAYOUT=$(ECO_OUT) TOP_SIGNOFF=$(SIGNOFF_OUT)/ibc_top_$(ECO_NAME) NETSIM_OUT=build/netsim_$(ECO_NAME) \
	  SHIFT_SDC=$(ECO_SHIFT_SDC)

# hand-off views of the ECO top, beside those of release 1.1, from its routed layout
ECO_VIEWS_OUT := build/views/$(ECO_NAME)

.PHONY: eco-views
eco-views:
	$(SUBMAKE) eco-layout
	$(SUBMAKE) level-views LEVEL=ibc_top OUT=$(ECO_OUT) VIEWS_OUT=$(ECO_VIEWS_OUT) SHIFT_SDC=$(ECO_SHIFT_SDC)
	python3 scripts/check_views.py --level ibc_top --views $(ECO_VIEWS_OUT)/ibc_top --allow signoff/ibc_top_$(ECO_NAME).toml \
	  --block ibc_engine --instances 8 --block-views $(VIEWS_OUT)/ibc_engine
