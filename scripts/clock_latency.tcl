# Settings come from the environment, since the timer passes no arguments to a
# script.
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

# One corner a session, because with several corners loaded the fast corner's
# clock paths take slow delays.
set corner [setting CLOCK_CORNER slow]
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  puts "FAIL  unknown corner $corner (slow, typical or fast)"
  exit 1
}
set process [dict get {slow SS typical TT fast FF} $corner]
set top [setting CLOCK_TOP ibc_top]
set layout [require [setting CLOCK_LAYOUT build/$top/final.odb]]
set sdc [require [setting CLOCK_SDC constraints/${top}_func.sdc]]
set platform [setting CLOCK_PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set views [setting CLOCK_BLOCK_VIEWS build/ibc_engine/views]
set block_lefs [setting CLOCK_BLOCK_LEFS [glob -nocomplain $views/*.lef]]
set block_libs [setting CLOCK_BLOCK_LIBS [glob -nocomplain $views/*_$corner.lib]]
set parasitics [setting CLOCK_PARASITICS extracted]
set report [setting CLOCK_REPORT ""]
set report_path [expr {$report eq "" ? [file join [pwd] clock_latency.txt] : $report}]

# cell libraries of the corner, every flavour
set lib_groups {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib}
foreach vt {RVT LVT SLVT} {
  foreach {group date suffix} $lib_groups {
    read_liberty [require $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date$suffix]
  }
}
set macros {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64}
foreach macro $macros {
  read_liberty [require $platform/lib/NLDM/$macro.lib]
}
foreach lib $block_libs {
  read_liberty [require $lib]
}

# The database carries its own LEF; a DEF needs the views.
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef [require $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [require $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $macros {
    read_lef [require $platform/lef/$macro.lef]
  }
  foreach lef $block_lefs {
    read_lef [require $lef]
  }
  read_def $layout
}

set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source [require $platform/setRC.tcl]

switch $parasitics {
  extracted {
    # The timer reads the extracted coupling in full only from a SPEF file, as the flow's final
    # report does; taken straight from the extraction, the latencies came out at half.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [require $platform/rcx_patterns.rules]
    set spef [file join [file dirname $report_path] clock_latency_$corner.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    read_spef [require $parasitics]
  }
}
puts "clock latency of $top from $layout at the $corner corner, parasitics $parasitics"

# clock latency of a pin, midway between early and late, as port budgets take it
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# A register's group is its first name part (u_west3), and a block instance's
# clock pin makes a group of its own.
proc group_of {name} {
  return [lindex [split $name .] 0]
}

# registers by clock, blocks and macros aside
set registers [dict create]
set instances [dict create]
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[get_property $instance is_macro]} {
      continue
    }
    set time [latency $pin]
    if {$time ne ""} {
      dict set registers [get_full_name $instance] [list $name $time]
      dict set instances [get_full_name $instance] $instance
    }
  }
  lappend clocks $name [get_property $clock period]
}
if {[dict size $registers] == 0} {
  puts "FAIL  no register has a clock arrival"
  exit 1
}

# registers on port paths; the asynchronous inputs end at synchronizers,
# which have no budget against the clock
set asynchronous [get_ports -quiet [setting CLOCK_ASYNC_PORTS {rst_n s_axi_aresetn mbist_start}]]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $asynchronous $port] < 0} {
    lappend inputs $port
  }
}
set on_ports [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  if {[get_ports -quiet [get_full_name $pin]] eq ""} {
    dict set on_ports [get_full_name [$pin instance]] 1
  }
}

# Registers with a data path to or from a register of another clock. The cones are traced from the
# registers of the smaller clocks only, which finds every pair while there are two clocks.
set counts [dict create]
dict for {name entry} $registers {
  dict incr counts [lindex $entry 0]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
set crossing [dict create]
dict for {name entry} $registers {
  set clock [lindex $entry 0]
  if {$clock eq $largest} {
    continue
  }
  set instance [dict get $instances $name]
  set ends {}
  set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
  if {[llength $outputs]} {
    lappend ends {*}[get_fanout -from $outputs -endpoints_only]
  }
  set data [get_pins -quiet -of_objects $instance -filter "direction == input"]
  if {[llength $data]} {
    lappend ends {*}[get_fanin -to $data -startpoints_only]
  }
  foreach pin $ends {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
      continue
    }
    set other [get_full_name [$pin instance]]
    if {[dict exists $registers $other] && [lindex [dict get $registers $other] 0] ne $clock} {
      dict set crossing $name 1
      dict set crossing $other 1
    }
  }
}

# block clock pins, each with its own latency and the block's insertion delay
set block_insertion [setting CLOCK_BLOCK_INSERTION ""]
set block_delay [dict create]
foreach lib $block_libs {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regexp {\ycell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} {
    puts "FAIL  no cell in $lib"
    exit 1
  }
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s+cell_rise\(\w+\) \{\s+values\("([0-9.]+)} $kind]
    if {![regexp $pattern $text -> found($kind)]} {
      puts "FAIL  no $kind clock tree path in $lib"
      exit 1
    }
  }
  # without a measured register mean, the mid-range of the view's clock tree paths
  if {$block_insertion ne ""} {
    dict set block_delay $cell $block_insertion
  } else {
    dict set block_delay $cell [expr {($found(min) + $found(max)) / 2.0}]
  }
}
set block_pins {}
foreach instance [[ord::get_db_block] getInsts] {
  set cell [[$instance getMaster] getName]
  if {![dict exists $block_delay $cell]} {
    continue
  }
  foreach term [$instance getITerms] {
    if {[$term getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins -quiet "[$instance getName]/[[$term getMTerm] getName]"]
    if {$pin eq "" || [get_property $pin clocks] eq ""} {
      continue
    }
    set time [latency $pin]
    if {$time ne ""} {
      lappend block_pins [list [get_full_name $pin] [get_name [lindex [get_property $pin clocks] 0]] $time [dict get $block_delay $cell]]
    }
  }
}

# Every register's latency, with its flags (port, crossing), and every block pin, for the layout's
# clock trim.
set register_list [setting CLOCK_REGISTERS ""]
if {$register_list ne ""} {
  set channel [open $register_list w]
  dict for {name entry} $registers {
    set flags {}
    if {[dict exists $on_ports $name]} {
      lappend flags port
    }
    if {[dict exists $crossing $name]} {
      lappend flags crossing
    }
    puts $channel "$name [join $entry { }] [expr {[llength $flags] ? [join $flags ,] : "-"}]"
  }
  foreach entry $block_pins {
    lassign $entry pin clock time inside
    puts $channel "$pin $clock $time block $inside"
  }
  close $channel
}

# group table
set groups [dict create]
dict for {name entry} $registers {
  lassign $entry clock time
  dict lappend groups [list [group_of $name] $clock] $time
}
set lines {}
dict for {key times} $groups {
  lassign $key group clock
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  lappend lines [list $group $clock $count [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
foreach entry $block_pins {
  lassign $entry pin clock time delay
  set inside [expr {$time + $delay}]
  lappend lines [list "$pin + [format %.1f $delay]" $clock 1 $inside $inside $inside]
}
set table [list [format "%-40s %-8s %6s %8s %8s %8s" group clock count min mean max]]
foreach line [lsort -dictionary -index 0 $lines] {
  lappend table [format "%-40s %-8s %6d %8.1f %8.1f %8.1f" {*}$line]
}
puts [join $table \n]

# port registers against their clock's mean, within the window of the port budgets
set failed 0
set summary {}
foreach {clock period} $clocks {
  set all {}
  dict for {name entry} $registers {
    if {[lindex $entry 0] eq $clock} {
      lappend all [lindex $entry 1]
    }
  }
  if {[llength $all] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set limit [setting CLOCK_SKEW_LIMIT [expr {0.05 * $period}]]
  set worst 0.0
  set worst_name ""
  set over 0
  set count 0
  dict for {name entry} $registers {
    lassign $entry register_clock time
    if {$register_clock ne $clock || ![dict exists $on_ports $name]} {
      continue
    }
    incr count
    set off [expr {abs($time - $mean)}]
    if {$off > $limit} {
      incr over
    }
    if {$off > $worst} {
      set worst $off
      set worst_name $name
    }
  }
  set verdict [expr {$over ? "FAIL" : "pass"}]
  if {$over} {
    set failed 1
  }
  set line [format "%s  %s %s: mean %.1f ps, port registers %d, worst %.1f ps off (%s), %d over %.1f ps" \
    $verdict $corner $clock $mean $count $worst $worst_name $over $limit]
  puts $line
  lappend summary $line
}

# each smaller clock against the registers of other clocks that it exchanges data with, for the
# record; the crossing paths are timed as synchronous
foreach {clock period} $clocks {
  if {$clock eq $largest} {
    continue
  }
  set own {}
  set others {}
  dict for {name entry} $registers {
    if {![dict exists $crossing $name]} {
      continue
    }
    if {[lindex $entry 0] eq $clock} {
      lappend own [lindex $entry 1]
    } else {
      lappend others [lindex $entry 1]
    }
  }
  if {[llength $own] && [llength $others]} {
    set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    set other_mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
    set line [format "crossing  %s %s: %d registers at %.1f ps, %d registers of other clocks at %.1f ps, %+.1f ps" \
      $corner $clock [llength $own] $own_mean [llength $others] $other_mean [expr {$own_mean - $other_mean}]]
    puts $line
    lappend summary $line
  }
}

if {$report ne ""} {
  set channel [open $report w]
  puts $channel [join [concat $table $summary] \n]
  close $channel
}
if {$failed} {
  puts "clock latency fails at the $corner corner"
  exit 1
}
puts "clock latency passes at the $corner corner"
exit 0
