# constraints against the built tree
# Port delays count from the mean clock arrival, so the constraints are read again now that the
# tree exists. The functional constraints hold scan off, which would leave the shift paths without
# hold repair, so the flow times them with scan free.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] engine_insertion.tcl]

# The spine against the top's registers. Buffers go in ahead of whichever side is early, the
# spine's root or the root of the top's registers, until the engines' registers, at the mean
# arrival of the engine pins plus the engines' own insertion delay, meet the mean arrival of the
# top's registers.
set engine_pins [get_pins u_eng*/clk]
for {set added 0} {$added < 16} {incr added} {
  set top_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]]
  set total 0.0
  foreach pin $engine_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set engine_mean [expr {$total / [llength $engine_pins] + $::engine_insertion}]
  puts [format "clock arrival: engine registers %.1f ps, the top's registers %.1f ps" $engine_mean $top_mean]
  if {abs($top_mean - $engine_mean) < 20.0} {
    break
  }
  set early [expr {$top_mean > $engine_mean ? "clk_spine" : "clk_registers"}]
  insert_buffer -buffer_cell [get_lib_cells */BUFx4f_ASAP7_75t_R] -load_pins [get_pins $early/A] \
    -buffer_name ${early}_delay -net_name ${early}_delay
  estimate_parasitics -placement
}
foreach pin $engine_pins {
  puts [format "clock at %s: %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# axi_clk balanced against clk
# The AXI tree is built from its own pin in the north and comes out shorter than the core tree.
# Paths between the two clocks are timed, so buffers go in at its root until the mean arrivals of
# the two clocks' registers lie within one buffer of each other.
set axi_net [[[ord::get_db_block] findBTerm s_axi_aclk] getNet]
set delay_cell [get_lib_cells */BUFx4f_ASAP7_75t_R]
for {set added 0} {$added < 16} {incr added} {
  set axi_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks axi_clk] slow]]
  puts [format "mean register clock arrival: clk %.1f ps, axi_clk %.1f ps" $top_mean $axi_mean]
  if {$top_mean - $axi_mean < 20.0} {
    break
  }
  insert_buffer -buffer_cell $delay_cell -net [$axi_net getName] -buffer_name axi_clk_delay -net_name axi_clk_delay
  estimate_parasitics -placement
}

# Scan shift paths and the west ports need several thousand hold buffers, more than the default
# share of new cells allows, so the share is raised.
repair_timing_helper -max_buffer_percent 60
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_def $::env(RESULTS_DIR)/4_cts.def
