# MBIST simulation of the final netlists
mbist_netlist = tools/mbist_netlist.sh
