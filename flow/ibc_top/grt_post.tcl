# hold against global-route parasitics
# Hold is repaired again on parasitics near the routed clock tree. Setup repair stays with the tree
# step, since repair at this stage buffered thousands of nets over the engines.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# register groups against their engines on the global routes
source [file join [file dirname [info script]] engine_insertion.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
global_route -start_incremental
set update {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
clock_balance::trim 6 $update
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
clock_balance::follow_axi 8 $update
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# What the tree step left, with no margin: a margin here put hold buffers on port paths that then
# missed setup (layout run 17).
global_route -start_incremental
repair_timing -hold -hold_margin 0 -max_buffer_percent 60
source [file join [file dirname [info script]] repair_fences.tcl]
join_repair_fences
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] .. common write_global_route_def.tcl]
