SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.ONESHELL:
.SILENT:
.DEFAULT_GOAL := help

LEVEL ?= ibc_engine
LEVELS := ibc_engine ibc_top
OUT ?= build/$(LEVEL)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SDC_HELPER_DIR := /opt/signoff

THREADS ?= 4
# The layout runs on eight threads whatever THREADS says, so that a layout
# does not depend on the job that asked for it.
LAYOUT_THREADS := 8
TIME_LIMIT ?= 3600
STAMP := python3 scripts/stamp.py

# Inner makes are called by name, not through MAKE, so that make -n runs no
# recipe: a recipe line that expands MAKE would run even under -n.
SUBMAKE := make --no-print-directory

# ends a recipe whose inputs are unchanged since its last pass
unchanged = status=0; $(STAMP) check $(1) || status=$$?; \
	if [ $$status = 0 ]; then exit 0; elif [ $$status != 1 ]; then exit $$status; fi

include tools/tools.mk

# sources
RTL_ENGINE := $(sort $(wildcard rtl/engine/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
packages_first = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
RTL_FILES_ibc_engine := rtl/ibc_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(call packages_first,$(RTL_ENGINE))
RTL_FILES_ibc_top := $(RTL_FILES_ibc_engine) $(call packages_first,$(RTL_TOP))
RTL_FILES ?= $(RTL_FILES_$(LEVEL))
RTL_TOP_FILE_ibc_engine := rtl/engine/ibc_engine.sv
RTL_TOP_FILE_ibc_top := rtl/top/ibc_top.sv
RTL_TOP_FILE ?= $(RTL_TOP_FILE_$(LEVEL))
BOXES_ibc_top := ibc_engine
BOXES ?= $(BOXES_$(LEVEL))
SDC ?= constraints/$(LEVEL)_func.sdc
FLOW_CONFIG ?= flow/$(LEVEL)/config.mk

# slow-corner libraries, the flow's first flavour first
VT_FLAVOURS := RVT LVT SLVT
CELL_LIBS = $(foreach vt,$(VT_FLAVOURS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
BOX_LIBS_ibc_top = $(abspath $(wildcard build/ibc_engine/views/ibc_engine_slow.lib))
BOX_LIBS ?= $(BOX_LIBS_$(LEVEL))
SYNTH_LIBS = $(CELL_LIBS) $(MACRO_LIBS) $(BOX_LIBS)

# The platform's list plus the flops that have no scan twin. The flow takes it
# on its command line, because the platform's config.mk overwrites it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# The layout may size the scan flops that replace the plain ones after the
# floorplan, so SDF* is barred in synthesis only.
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE))

.PHONY: help
help:
	echo "make synth|place|equivalence|early LEVEL=ibc_engine|ibc_top"
	echo "make layout|picture LEVEL=ibc_engine|ibc_top, make abstract for the engine's views"
	echo "make test     unit tests and the testbench checks of both levels"
	echo "make ci       every step of the continuous integration"
	echo "make signoff  both levels to GDS and the whole sign-off (SIGNOFF_FLAGS=--release for the release bars)"
	echo "make scan-flush|xprop-netlist|mbist-netlist  simulations of the final netlists of both levels"

.PHONY: require-level
require-level:
	case " $(LEVELS) " in *" $(LEVEL) "*) ;; *) echo "LEVEL must be one of: $(LEVELS)"; exit 2 ;; esac
	for file in $(RTL_TOP_FILE) $(SDC); do
	  [ -f "$$file" ] || { echo "$(LEVEL): missing $$file"; exit 1; }
	done

# synthesis
SYNTH_SETTINGS = $(LEVEL) $(VT_FLAVOURS) $(DONT_USE) $(BOXES)

.PHONY: synth
synth: require-level
	$(call unchanged,$(OUT)/.synth.sha256 --settings '$(SYNTH_SETTINGS)' --out $(OUT)/synth.v --out $(OUT)/stages \
	  $(RTL_FILES) $(SDC) $(SYNTH_LIBS) tools/synth.tcl tools/tools.mk scripts/netlist_counts.py)
	mkdir -p $(OUT)
	rm -rf $(OUT)/stages $(OUT)/synth.run.json
	echo "synthesis of $(LEVEL), log in $(OUT)/synth.log"
	timeout $(TIME_LIMIT) $(synthesize) > $(OUT)/synth.log 2>&1 || { tail -20 $(OUT)/synth.log; exit 1; }
	python3 scripts/netlist_counts.py --top $(LEVEL) $(addprefix --lib ,$(CELL_LIBS)) \
	  $(addprefix --macro-lib ,$(MACRO_LIBS)) $(OUT)/synth.v | tee $(OUT)/synth.counts
	$(STAMP) commit $(OUT)/.synth.sha256

# layout through detailed placement
WORK := $(abspath $(OUT))/flow
results = $(1)/results/asap7/$(LEVEL)/base
RESULTS = $(call results,$(WORK))
flow_make = $(SUBMAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(1) FLOW_VARIANT=base \
	$(ROUTER_FLOW_VARS) NUM_CORES=$(LAYOUT_THREADS) ASAP7_USE_VT='$(VT_FLAVOURS)' \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' SYNTH_NETLIST_FILES=$(call results,$(1))/1_2_yosys.v \
	-o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc
PLACE_SETTINGS = $(LEVEL) $(VT_FLAVOURS) $(LAYOUT_DONT_USE) $(LAYOUT_THREADS)
BLOCK_VIEWS_ibc_top = $(wildcard build/ibc_engine/views/*)
FLOORPLAN_SCRIPTS_ibc_engine := scripts/floorplan_engine.py
FLOORPLAN_SCRIPTS_ibc_top := scripts/floorplan_engine.py scripts/floorplan_top.py
# scripts that the top's final stage runs beside the router, and the constraints of the modes that its timing ECO reads
STAGE_SCRIPTS_ibc_top := scripts/clock_latency.tcl scripts/eco_timing.tcl scripts/eco_plan.py scripts/check_floorplan.py \
	constraints/ibc_top_mbist.sdc constraints/ibc_top_shift.sdc
FLOW_INPUTS = $(wildcard flow/$(LEVEL)/* flow/common/*) $(FLOORPLAN_SCRIPTS_$(LEVEL)) $(STAGE_SCRIPTS_$(LEVEL)) \
	$(BLOCK_VIEWS_$(LEVEL))

.PHONY: place
place: synth
	[ -f $(FLOW_CONFIG) ] || { echo "$(LEVEL): missing $(FLOW_CONFIG)"; exit 1; }
	$(call unchanged,$(OUT)/.place.sha256 --settings '$(PLACE_SETTINGS)' --out $(OUT)/placed.def \
	  $(OUT)/synth.v $(SDC) $(FLOW_CONFIG) $(FLOW_INPUTS) scripts/place_checks.tcl \
	  scripts/export_layout.tcl tools/place_messages.sh tools/tools.mk)
	rm -rf $(WORK) $(OUT)/placed.*
	mkdir -p $(RESULTS)
	cp $(OUT)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	echo "layout of $(LEVEL) through detailed placement, logs in $(WORK)/logs"
	timeout $(TIME_LIMIT) $(call flow_make,$(WORK)) $(RESULTS)/3_place.odb > $(OUT)/place.log 2>&1 || { tail -30 $(OUT)/place.log; exit 1; }
	cp $(RESULTS)/3_place.odb $(OUT)/placed.odb
	LAYOUT_DB=$(OUT)/placed.odb LAYOUT_DEF=$(OUT)/placed.def LAYOUT_NETLIST=$(OUT)/placed.v \
	  $(call route_script,scripts/export_layout.tcl) > $(OUT)/placed.export.log 2>&1
	LIB_FILES='$(SYNTH_LIBS)' LAYOUT_DB=$(OUT)/placed.odb SDC=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call route_script,scripts/place_checks.tcl) > $(OUT)/placed.checks.log 2>&1 || true
	$(check_place_messages) $(OUT)/synth.log $(WORK)/logs/asap7/$(LEVEL)/base/*.log $(OUT)/placed.checks.log
	$(STAMP) commit $(OUT)/.place.sha256

# equivalence of a netlist of the level (NETLIST=synth or placed) with the RTL
NETLIST ?= synth
EQ_CLOCKS_ibc_engine := clk
EQ_CLOCKS_ibc_top := clk s_axi_aclk
EQ_CLOCKS = $(EQ_CLOCKS_$(LEVEL))
EQ_CONSTANTS := scan_en=0
EQ_REMOVED_PORTS := scan_out
EQ_THREADS ?= $(THREADS)
EQ_DIR = $(shell realpath -m $(OUT))/equivalence_$(NETLIST)

.PHONY: equivalence
equivalence: $(if $(filter placed,$(NETLIST)),place,synth)
	$(call unchanged,$(OUT)/.equivalence_$(NETLIST).sha256 --settings '$(LEVEL) $(EQ_CLOCKS) $(EQ_CONSTANTS)' \
	  $(OUT)/$(NETLIST).v $(RTL_FILES) $(EQUIVALENCE_JOB) tools/tools.mk scripts/netlist_ports.py)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp -r $(OUT)/stages $(EQ_DIR)/in/stages
	python3 scripts/netlist_ports.py --top $(LEVEL) $(addprefix --remove ,$(EQ_REMOVED_PORTS)) \
	  $(OUT)/$(NETLIST).v $(EQ_DIR)/in/net.v
	echo "equivalence of $(OUT)/$(NETLIST).v with the RTL, log in $(EQ_DIR)"
	$(call reference,$(EQ_DIR)/in) > $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	$(call equivalence_job,$(EQ_DIR))
	( $(call run_equivalence,$(EQ_DIR)) ) > $(EQ_DIR)/run.log 2>&1 || { tail -5 $(EQ_DIR)/run.log; exit 1; }
	tail -1 $(EQ_DIR)/run.log
	$(STAMP) commit $(OUT)/.equivalence_$(NETLIST).sha256

# placed layout against the floorplan and scan targets
.PHONY: floorplan-check
floorplan-check: place
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(OUT)/placed.def --config $(FLOW_CONFIG)

# sign-off checks of the function, and of the constraints before routing
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
EARLY_INPUT_ibc_engine = $(OUT)/placed.def
EARLY_INPUT_ibc_top = $(OUT)/synth.v

.PHONY: function
function: require-level
	[ -f $(SIGNOFF_CONFIG) ] || { echo "$(LEVEL): missing $(SIGNOFF_CONFIG)"; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(OUT)/signoff_function

.PHONY: early
early: $(if $(filter ibc_engine,$(LEVEL)),place,synth)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_INPUT_$(LEVEL)) --out $(OUT)/signoff_early

.PHONY: pytest
pytest:
	python3 -m pytest -q -rf --tb=short -p no:cacheprovider tests

.PHONY: test
test: pytest
	status=0
	for level in $(LEVELS); do
	  $(SUBMAKE) function LEVEL=$$level || status=1
	done
	exit $$status

# Steps joined by commas run in order, and a failed synthesis or placement
# skips the rest of its chain. The engine's chain is the longest and starts first.
CI_JOBS ?= 3
CI_CHAINS := synth:ibc_engine,place:ibc_engine,early:ibc_engine,floorplan-check:ibc_engine,equivalence-placed:ibc_engine \
	synth:ibc_top,equivalence:ibc_top,early:ibc_top \
	function:ibc_top eco-function pytest function:ibc_engine

.PHONY: equivalence-placed
equivalence-placed:
	$(SUBMAKE) equivalence NETLIST=placed

.PHONY: ci
ci:
	python3 scripts/ci_steps.py --jobs $(CI_JOBS) $(CI_CHAINS)

# whole layout to GDS, outside continuous integration
LAYOUT_WORK := $(abspath $(OUT))/layout
LAYOUT_RESULTS = $(call results,$(LAYOUT_WORK))

.PHONY: layout
layout: synth
	[ -f $(FLOW_CONFIG) ] || { echo "$(LEVEL): missing $(FLOW_CONFIG)"; exit 1; }
	$(call unchanged,$(OUT)/.layout.sha256 --settings '$(PLACE_SETTINGS)' --out $(OUT)/final.def --out $(OUT)/final.gds \
	  $(OUT)/synth.v $(SDC) $(FLOW_CONFIG) $(FLOW_INPUTS) scripts/export_layout.tcl tools/tools.mk)
	rm -rf $(LAYOUT_WORK) $(OUT)/final.*
	mkdir -p $(LAYOUT_RESULTS)
	cp $(OUT)/synth.v $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	echo "layout of $(LEVEL) to GDS, logs in $(LAYOUT_WORK)/logs"
	timeout $(TIME_LIMIT) $(call flow_make,$(LAYOUT_WORK)) finish > $(OUT)/layout.log 2>&1 || { tail -30 $(OUT)/layout.log; exit 1; }
	cp $(LAYOUT_RESULTS)/6_final.odb $(OUT)/final.odb
	cp $(LAYOUT_RESULTS)/6_final.gds $(OUT)/final.gds
	LAYOUT_DB=$(OUT)/final.odb LAYOUT_DEF=$(OUT)/final.def LAYOUT_NETLIST=$(OUT)/final.v \
	  $(call route_script,scripts/export_layout.tcl) > $(OUT)/final.export.log 2>&1
	$(STAMP) commit $(OUT)/.layout.sha256

# The final stage again on the routed database of the last layout (clock trim and timing ECO of
# the top), where only that stage's scripts changed. The stamp then covers the whole layout, as a
# whole run from the same inputs gives the same result.
.PHONY: layout-finish
layout-finish:
	[ -f $(LAYOUT_RESULTS)/6_1_fill.odb ] || { echo "$(LEVEL): no routed database in $(LAYOUT_RESULTS)"; exit 1; }
	$(STAMP) check $(OUT)/.layout.sha256 --settings '$(PLACE_SETTINGS)' --out $(OUT)/final.def \
	  $(OUT)/synth.v $(SDC) $(FLOW_CONFIG) $(FLOW_INPUTS) scripts/export_layout.tcl tools/tools.mk || [ $$? = 1 ]
	rm -f $(LAYOUT_WORK)/logs/asap7/$(LEVEL)/base/6_report.* $(LAYOUT_WORK)/logs/asap7/$(LEVEL)/base/6_1_merge.* $(LAYOUT_RESULTS)/6_final.* $(LAYOUT_RESULTS)/6_1_merged.gds $(OUT)/final.*
	echo "final stage of $(LEVEL) again, log in $(OUT)/layout_finish.log"
	timeout $(TIME_LIMIT) $(call flow_make,$(LAYOUT_WORK)) finish > $(OUT)/layout_finish.log 2>&1 || { tail -30 $(OUT)/layout_finish.log; exit 1; }
	cp $(LAYOUT_RESULTS)/6_final.odb $(OUT)/final.odb
	cp $(LAYOUT_RESULTS)/6_final.gds $(OUT)/final.gds
	LAYOUT_DB=$(OUT)/final.odb LAYOUT_DEF=$(OUT)/final.def LAYOUT_NETLIST=$(OUT)/final.v \
	  $(call route_script,scripts/export_layout.tcl) > $(OUT)/final.export.log 2>&1
	$(STAMP) commit $(OUT)/.layout.sha256

# Timing views of the engine for the top, one session a corner, since views
# written with several corners loaded take the slow clock-to-output.
ABSTRACT_CORNERS ?= slow typical fast

.PHONY: abstract
abstract: layout
	mkdir -p $(OUT)/views

	# The port drivers name the slow library, which a fast session lacks, and
	# a driver would add its own delay to every arc of the view: drop them.
	sed -i '/^set_driving_cell/d' $(LAYOUT_RESULTS)/6_final.sdc

	# The flow's own extraction gives every via a thousandth of its resistance,
	# which shortens the clock paths of the views: extract again for them.
	VIEW_THREADS=$(LAYOUT_THREADS) LAYOUT_DB=$(LAYOUT_RESULTS)/6_final.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_CORNER=slow VIEW_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	  $(call route_script,scripts/extract_spef.tcl) > $(OUT)/abstract_spef.log 2>&1 || { tail -5 $(OUT)/abstract_spef.log; exit 1; }

	for corner in $(ABSTRACT_CORNERS); do
	  $(call flow_make,$(LAYOUT_WORK)) CORNERS=$$corner do-generate_abstract >> $(OUT)/abstract.log 2>&1 \
	    || { tail -5 $(OUT)/abstract.log; exit 1; }
	  cp $(LAYOUT_RESULTS)/$(LEVEL)_$$corner.lib $(OUT)/views/$(LEVEL)_$$corner.lib
	done
	cp $(LAYOUT_RESULTS)/$(LEVEL).lef $(OUT)/views/$(LEVEL).lef
	cp $(OUT)/final.gds $(OUT)/views/$(LEVEL).gds

# layout picture for the documents, of the routed DEF once there is one
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
PICTURE_LEFS_ibc_engine := $(MACRO_LEFS)
PICTURE_LEFS_ibc_top := $(MACRO_LEFS) build/ibc_engine/views/ibc_engine.lef
PICTURE_DEF ?= $(firstword $(wildcard $(OUT)/final.def) $(OUT)/placed.def)
PICTURE ?= doc/images/$(LEVEL).png

.PHONY: picture
picture:
	[ -f $(PICTURE_DEF) ] || { echo "$(LEVEL): no placed or routed DEF"; exit 1; }
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS='$(PICTURE_LEFS_$(LEVEL))' \
	  LAYOUT_DEF=$(PICTURE_DEF) IMAGE=$(OUT)/layout.png IMAGE_RESOLUTION=0.2 \
	  openroad -exit -no_splash flow/common/save_image.tcl > $(OUT)/picture.log 2>&1 || { tail -5 $(OUT)/picture.log; exit 1; }
	# a small palette keeps the picture under 300 kB
	convert $(OUT)/layout.png -resize 900x -colors 32 $(PICTURE)
	echo "$(PICTURE) from $(PICTURE_DEF)"

# scan shift and four-state simulations of the final netlists, which are
# copied first because a layout run may rewrite them
NETSIM_OUT ?= build/netsim
NETSIM_THREADS ?= $(THREADS)
NETSIM_INPUT = $(NETSIM_OUT)/input
STDCELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SRAM_MODELS := tb/ibc_fault_pkg.sv $(sort $(wildcard models/*.sv))
NETSIM_ENGINE = $(NETSIM_INPUT)/ibc_engine.v
NETSIM_TOP = $(NETSIM_INPUT)/ibc_top.v $(NETSIM_ENGINE)
NETSIM_CELLS = $(NETSIM_OUT)/cells/cells_*.v

# layout folder of the top under check: the top of the release, or an ECO's
TOP_LAYOUT ?= build/ibc_top

.PHONY: netsim-inputs
netsim-inputs:
	mkdir -p $(NETSIM_INPUT)
	for netlist in build/ibc_engine/final.v $(TOP_LAYOUT)/final.v; do
	  [ -f $$netlist ] || { echo "missing $$netlist"; exit 1; }
	done
	cp build/ibc_engine/final.v $(NETSIM_INPUT)/ibc_engine.v
	cp $(TOP_LAYOUT)/final.v $(NETSIM_INPUT)/ibc_top.v
	python3 scripts/sim_cells.py --out $(NETSIM_OUT)/cells $(STDCELL_MODELS)

.PHONY: scan-flush
scan-flush: netsim-inputs
	status=0
	export THREADS=$(NETSIM_THREADS)
	start=$$SECONDS
	timeout $(TIME_LIMIT) $(scan_flush) $(NETSIM_OUT)/scan_ibc_engine ibc_engine $(NETSIM_ENGINE) \
	  -- $(SRAM_MODELS) $(NETSIM_CELLS) || status=1
	echo "scan flush of ibc_engine: $$((SECONDS - start)) s"
	start=$$SECONDS
	timeout $(TIME_LIMIT) $(scan_flush) $(NETSIM_OUT)/scan_ibc_top ibc_top $(NETSIM_TOP) \
	  -- $(SRAM_MODELS) $(NETSIM_CELLS) || status=1
	echo "scan flush of ibc_top: $$((SECONDS - start)) s"
	exit $$status

.PHONY: xprop-netlist
xprop-netlist: netsim-inputs
	status=0
	export THREADS=$(NETSIM_THREADS)
	start=$$SECONDS
	timeout $(TIME_LIMIT) $(four_state_engine) $(NETSIM_OUT)/xprop_ibc_engine.log $(SRAM_MODELS) $(NETSIM_ENGINE) \
	  tb/ibc_engine_xprop_tb.sv $(NETSIM_CELLS) || status=1
	echo "four-state simulation of ibc_engine: $$((SECONDS - start)) s"
	start=$$SECONDS
	timeout $(TIME_LIMIT) $(four_state) $(NETSIM_OUT)/xprop_ibc_top.log $(SRAM_MODELS) $(NETSIM_TOP) \
	  tb/ibc_xprop_tb.sv $(NETSIM_CELLS) || status=1
	echo "four-state simulation of ibc_top: $$((SECONDS - start)) s"
	exit $$status

# the project's own checks of targets that sign-off does not measure
SIGNOFF_OUT = build/signoff
# SIGNOFF_FLAGS=--release runs the whole sign-off of both levels with the release bars
SIGNOFF_FLAGS ?=
TOP_SIGNOFF ?= $(SIGNOFF_OUT)/ibc_top
FLAT_MODES ?= func mbist shift
FLAT_CORNERS ?= slow fast

# Constraints of a mode of a level: a shell function. A functional ECO may bring its own for shift.
SHIFT_SDC ?=
define_mode_sdc = mode_sdc() { if [ "$$1" = shift ] && [ -n "$(SHIFT_SDC)" ]; then echo $(SHIFT_SDC); \
	else echo constraints/$(1)_$$1.sdc; fi; }

.PHONY: project-checks
project-checks:
	status=0
	python3 scripts/check_floorplan.py --level ibc_engine --def build/ibc_engine/final.def \
	  --config flow/ibc_engine/config.mk --require-scan || status=1
	python3 scripts/check_floorplan.py --level ibc_top --def $(TOP_LAYOUT)/final.def \
	  --config flow/ibc_top/config.mk --lef build/ibc_engine/views/ibc_engine.lef \
	  --block-def build/ibc_engine/final.def --require-scan || status=1
	python3 scripts/check_collars.py --top ibc_engine build/ibc_engine/final.v || status=1
	python3 scripts/check_scan_chains.py --top ibc_engine build/ibc_engine/final.v || status=1
	python3 scripts/check_scan_chains.py --top ibc_top $(TOP_LAYOUT)/final.v build/ibc_engine/final.v || status=1
	python3 scripts/check_slvt.py --top ibc_top $(TOP_LAYOUT)/final.v build/ibc_engine/final.v || status=1
	python3 scripts/check_ir_sum.py \
	  --func $(SIGNOFF_OUT)/ibc_engine/report.json $(TOP_SIGNOFF)/report.json \
	  --mbist $(SIGNOFF_OUT)/ibc_engine_mbist/report.json $(TOP_SIGNOFF)_mbist/report.json || status=1
	$(SUBMAKE) scan-flush || status=1
	$(SUBMAKE) xprop-netlist || status=1
	$(SUBMAKE) mbist-netlist || status=1
	mkdir -p $(TOP_SIGNOFF)_flat
	$(call define_mode_sdc,ibc_top)
	for mode in $(FLAT_MODES); do
	  for corner in $(FLAT_CORNERS); do
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$$(mode_sdc $$mode) \
	    FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics \
	    FLAT_BLOCK_NETLIST=$(SIGNOFF_OUT)/ibc_engine/layout/final.v FLAT_BLOCK_SPEF=$(SIGNOFF_OUT)/ibc_engine/parasitics \
	      $(call route_script,scripts/flat_timing.tcl) > $(TOP_SIGNOFF)_flat/$${mode}_$$corner.log 2>&1 || status=1
	    grep -E '^(pass|FAIL)  |^flat timing' $(TOP_SIGNOFF)_flat/$${mode}_$$corner.log || true
	    grep -qE '^flat timing (passes|fails)' $(TOP_SIGNOFF)_flat/$${mode}_$$corner.log \
	      || { echo "FAIL  flat timing in mode $$mode at the $$corner corner gave no verdict"; status=1; }
	  done
	done
	exit $$status

# the timing ECO's last tables against sign-off's on the same layout, worst 100 ends each way
ECO_TABLES = $(lastword $(sort $(wildcard $(LAYOUT_WORK)/objects/asap7/$(LEVEL)/base/eco/round_*)))
ECO_SIGNOFF ?= $(SIGNOFF_OUT)/$(LEVEL)

.PHONY: eco-compare
eco-compare:
	[ -n "$(ECO_TABLES)" ] || { echo "$(LEVEL): no timing ECO tables under $(LAYOUT_WORK)"; exit 1; }
	python3 scripts/eco_compare.py --stage $(ECO_TABLES) --signoff $(ECO_SIGNOFF)/timing --table $(OUT)/eco_compare.tsv

# Both levels of the release, then ECO 1 of the top on the release's routed top and ECO 2 on that of ECO 1
SIGNOFF_CONFIGS := ibc_engine ibc_top ibc_top_eco1 ibc_top_eco2

.PHONY: signoff
signoff:
	$(SUBMAKE) abstract LEVEL=ibc_engine
	$(SUBMAKE) layout LEVEL=ibc_top
	$(SUBMAKE) eco-layout ECO=eco2
	status=0
	for config in $(SIGNOFF_CONFIGS); do
	  $(SIGNOFF) run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$config || status=1
	done
	# power and IR again under one whole March
	for config in $(SIGNOFF_CONFIGS); do
	  $(SIGNOFF) run signoff/$$config.toml -j $(THREADS) -D power=mbist --only power,ir \
	    --out $(SIGNOFF_OUT)/$${config}_mbist || status=1
	done
	$(SUBMAKE) project-checks || status=1
	$(SUBMAKE) eco-checks ECO=eco1 || status=1
	$(SUBMAKE) eco-checks ECO=eco2 || status=1
	exit $$status

# further targets, one file for each group
include $(sort $(wildcard mk/*.mk))
