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

# Each engine and its rows against the latest of them, adding delay only. One target for the whole
# column (layout run 16) put up to twelve delay buffers ahead of a row, whose derate then set the
# hold needs of every port path.
source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance::run 16 {estimate_parasitics -placement}
set top_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]]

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

# Repair removes buffers that it finds of no use, port buffers among them, and sign-off wants a
# buffer between every port that switches and its logic. A port net that reaches anything else
# gets a buffer again.
set port_cell [get_lib_cells */BUFx4f_ASAP7_75t_R]
set added 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set bare 0
  foreach term [$net getITerms] {
    if {![string match BUF* [[[$term getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [regsub -all {[^A-Za-z0-9]+} [$net getName] _]
    insert_buffer -buffer_cell $port_cell -net [get_nets [$net getName]] \
      -buffer_name ${name}_port -net_name ${name}_port
    incr added
  }
}
puts "port buffers added again: $added"
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_def $::env(RESULTS_DIR)/4_cts.def
