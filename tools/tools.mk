EQUIVALENCE_JOB := tools/eqcheck.yaml.in
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(1))))]

# synthesis
synthesize = env SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_SOURCES='$(RTL_FILES)' SYNTH_BOXES='$(BOXES)' \
	SYNTH_SDC='$(SDC)' SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' \
	$(GATESYN) --run-record $(OUT)/synth.run.json tools/synth.tcl $(LEVEL) $(OUT)

# layout
ROUTER_FLOW_VARS := OPENROAD_EXE=$(LAYPNR)
route_script = $(LAYPNR) -exit -no_splash $(1)

# equivalence
reference = $(GATESYN) ref --top $(LEVEL) $(addprefix --lib ,$(SYNTH_LIBS)) \
	$(addprefix --blackbox ,$(BOXES)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
	--findings $(1)/ref.findings -o $(1)/ref.v $(RTL_FILES)

equivalence_job = sed -e "s|@TOP@|$(LEVEL)|" \
	-e "s|@LIBS@|$(call yaml_list,$(SYNTH_LIBS))|" \
	-e "s|@CLOCKS@|$(call yaml_list,$(EQ_CLOCKS))|" \
	-e "s|@CONSTANTS@|{$(subst =,:$(space),$(subst $(space),$(comma)$(space),$(strip $(EQ_CONSTANTS))))}|" \
	-e "s|@CONTROL_RULE@|$(if $(word 2,$(EQ_CLOCKS)),off,on)|" \
	-e "s|@THREADS@|$(EQ_THREADS)|" \
	$(EQUIVALENCE_JOB) > $(1)/job.yaml

run_equivalence = cd $(1) && $(EQCHECK) --config job.yaml

# tool messages that fail a placed layout
check_place_messages = tools/place_messages.sh

# simulations of the final netlists
scan_flush = tools/scan_flush.sh
four_state = tools/xprop.sh
four_state_engine = env XPROP_BENCH=ibc_engine_xprop_tb tools/xprop.sh

# commands of further targets
include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))
