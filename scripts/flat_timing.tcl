# Settings come from the environment, since sta and openroad pass no
# arguments to a script. Defaults are the final views of both levels.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require {path} {
  if {![file exists $path]} {
    puts "FAIL  missing $path"
    exit 1
  }
  return $path
}

# One corner a session, as sign-off times it, because with several corners
# loaded the clock latencies of one corner leak into the other.
set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set top [setting FLAT_TOP ibc_top]
set block [setting FLAT_BLOCK ibc_engine]

# inputs, all present before the long library reads
set platform [setting FLAT_PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set top_netlist [require [setting FLAT_TOP_NETLIST build/$top/final.v]]
set block_netlist [require [setting FLAT_BLOCK_NETLIST build/$block/final.v]]
# parasitics are named by the kit's corner, as sign-off writes them
set process [dict get {slow SS fast FF} $corner]
set top_spef [require [setting FLAT_TOP_SPEF build/$top/parasitics]/$process.spef]
set block_spef [require [setting FLAT_BLOCK_SPEF build/$block/parasitics]/$process.spef]
set sdc [require [setting FLAT_SDC constraints/${top}_$mode.sdc]]

# block instances, from the text of the top netlist
set stream [open $top_netlist]
set found [regexp -all -inline -line "^\\s*$block\\s+(\\S+)\\s*\\(" [read $stream]]
close $stream
set instances [lmap {line name} $found {set name}]
if {[llength $instances] == 0} {
  puts "FAIL  no instance of $block in $top_netlist"
  exit 1
}

# cell libraries of the corner, every flavour
set groups {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib}
foreach vt {RVT LVT SLVT} {
  foreach {group date suffix} $groups {
    read_liberty [require $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date$suffix]
  }
}

# The SRAMs have one typical view, which serves both corners.
set macros {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64}
foreach macro $macros {
  read_liberty [require $platform/lib/NLDM/$macro.lib]
}

# openroad links into its database, which needs the LEF views of the cells
set database [expr {[info commands read_lef] ne ""}]
if {$database} {
  read_lef [require $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [require $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $macros {
    read_lef [require $platform/lef/$macro.lef]
  }
}

# netlists of both levels
read_verilog $block_netlist
read_verilog $top_netlist

# openroad keeps the block instances that read_spef -path needs only when told
# to, and sta always keeps them. Even so, openroad leaves the nets at block
# ports without parasitics and the annotation check below fails there, so run
# this in sta or the router.
if {$database} {
  link_design -hier $top
} else {
  link_design $top
}
puts "flat timing of $top with [llength $instances] instances of $block, mode $mode, $corner corner"

# parasitics, each block instance under its own path
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $block_spef
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> listed names partial]} {
  puts "FAIL  the parasitic annotation report could not be read"
  exit 1
}

# A driver whose net reaches nothing, such as an unread input port or an
# unused adder output, has no parasitics to annotate.
proc load_count {name} {
  set objects [get_pins -quiet $name]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $objects]
  if {[llength $net] == 0} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs]}]
}
set bare {}
set loadless 0
foreach name $names {
  if {[load_count $name] > 0} {
    lappend bare $name
  } else {
    incr loadless
  }
}
puts "parasitics: $listed drivers unannotated, $loadless of them without loads, $partial partially annotated"
if {[llength $bare] + $partial > 0} {
  puts "FAIL  [llength $bare] drivers without parasitics and $partial with part of their loads: [lrange $bare 0 9]"
  exit 1
}

# constraints of the mode, on the built clock tree
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's constraints time the engine by its view, so the 10% derate of the
# typical-only SRAM views is set here for the flat netlist.
set srams [get_lib_cells -quiet [lmap macro $macros {set macro "*/$macro"}]]
if {[llength $srams] > 0} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# worst setup and hold
set failed 0
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {$slack < 0} {
    set failed 1
  }
  puts [format "%s  %s %s %s: worst slack %.1f ps, total negative slack %.1f ps" \
    [expr {$slack < 0 ? "FAIL" : "pass"}] $mode $corner $check $slack $tns]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

if {$failed} {
  puts "flat timing fails in mode $mode at the $corner corner"
  exit 1
}
puts "flat timing passes in mode $mode at the $corner corner"
exit 0
