# stuck bit of the fault run
MBIST_FAULT ?= +fault_engine=5 +fault_macro=2 +fault_address=195 +fault_bit=77 +fault_stuck=1

.PHONY: mbist-netlist
mbist-netlist: netsim-inputs
	status=0
	export THREADS=$(NETSIM_THREADS)
	start=$$SECONDS
	timeout $(TIME_LIMIT) $(mbist_netlist) $(NETSIM_OUT)/mbist_netlist.log $(SRAM_MODELS) $(NETSIM_TOP) \
	  tb/ibc_mbist_netlist_tb.sv $(NETSIM_CELLS) $(MBIST_FAULT) || status=1
	echo "MBIST simulation of the final netlists: $$((SECONDS - start)) s"
	exit $$status
