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

# Clock buffers join no fence, so legalizing put the leaves of the station trees in the gaps between
# the engines, up to 110 um from their registers. A leaf whose registers all lie in one fence joins
# that fence, but for the west stations, whose fences the ports' wires already crowd: with their
# leaves inside, global routing overflowed beside rows 1 and 2.
set fenced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match *_west_out [$inst getName]]} {
    continue
  }
  set regions {}
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      lappend regions [[$term getInst] getRegion]
    }
  }
  set regions [lsort -unique $regions]
  if {[llength $regions] == 1 && $regions ne "NULL"} {
    $regions addInst $inst
    incr fenced
  }
}
puts "clock tree leaves fenced with their registers: $fenced"
detailed_placement
estimate_parasitics -placement

# register groups against the engines' registers
# The platform bars the HB delay cells along with its other xp cells. Freed, they make the coarse
# steps of the clock delays, and they took hold repair on the same placement from 7,105 buffers to
# 3,195 cells, most of them on the west port paths.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance::run 16 {estimate_parasitics -placement}

# axi_clk balanced against clk
clock_balance::follow_axi 16 {estimate_parasitics -placement}

# Scan shift paths and the west ports need several thousand hold buffers, more than the default
# share of new cells allows, so the share is raised.
source [file join [file dirname [info script]] keep_port_buffers.tcl]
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
    if {![regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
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
source [file join [file dirname [info script]] repair_fences.tcl]
join_repair_fences
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_def $::env(RESULTS_DIR)/4_cts.def
