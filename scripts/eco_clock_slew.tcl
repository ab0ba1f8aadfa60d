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

# Sign-off judges clock-pin slew at the typical corner, so this session loads that corner alone.
set platform [setting ECO_PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set views [setting ECO_BLOCK_VIEWS build/ibc_engine/views]
set limit [setting ECO_CLOCK_SLEW 58]
set out_path [require [file dirname [setting ECO_OUT ./clock_slew.txt]]]/[file tail [setting ECO_OUT clock_slew.txt]]
set macros {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64}

# libraries and abstracts
foreach vt {RVT LVT SLVT} {
  foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    read_liberty [require $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$date$suffix]
  }
}
foreach macro $macros {
  read_liberty [require $platform/lib/NLDM/$macro.lib]
}
read_liberty [require $views/ibc_engine_typical.lib]
read_lef [require $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [require $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macros {
  read_lef [require $platform/lef/$macro.lef]
}
read_lef [require $views/ibc_engine.lef]

read_def [require [setting ECO_LAYOUT build/ibc_top_eco1/final.def]]
read_spef [require [setting ECO_SPEF ""]]
set clock_tree_built 1
read_sdc [require [setting ECO_SDC constraints/ibc_top_func.sdc]]
set_propagated_clock [all_clocks]

# register clock pins over the limit, grouped by the cell that drives their net
set drivers [dict create]
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $limit} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set source [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$source eq ""} {
    puts "FAIL  no driver on the clock net of [get_full_name $pin]"
    exit 1
  }
  set cell [get_cells -of_objects $source]
  set name [get_full_name $cell]
  if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 1] < $slew} {
    dict set drivers $name [list [get_property $cell ref_name] $slew [get_full_name $pin]]
  }
}

set channel [open $out_path w]
dict for {name entry} $drivers {
  lassign $entry master slew pin
  puts $channel [list $name $master [format %.2f $slew] $pin]
}
close $channel
puts "clock-pin slew at TT: worst [format %.2f $worst] ps, [dict size $drivers] drivers over $limit ps"
