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

# One corner and one mode a session: with several corners loaded the fast
# corner's clock paths take slow delays.
set corner [setting ECO_CORNER slow]
set process [dict get {slow SS typical TT fast FF} $corner]
set layout [require [setting ECO_LAYOUT build/ibc_top/final.def]]
set platform [setting ECO_PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set views [setting ECO_BLOCK_VIEWS build/ibc_engine/views]
set spef [setting ECO_SPEF ""]
set out_path [setting ECO_OUT ""]
set threshold [setting ECO_THRESHOLD 40]
set_thread_count [setting ECO_THREADS 1]

# libraries of the corner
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
foreach lib [glob -nocomplain $views/*_$corner.lib] {
  read_liberty $lib
}

read_lef [require $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [require $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macros {
  read_lef [require $platform/lef/$macro.lef]
}
foreach lef [glob -nocomplain $views/*.lef] {
  read_lef $lef
}
read_def $layout

# Extraction as sign-off extracts: the kit's rules, every via at the platform's
# resistance (given there in kilohms), one model for every corner.
if {[setting ECO_EXTRACT 0]} {
  set settings [open $platform/setRC.tcl]
  foreach line [split [read $settings] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $settings
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [require $platform/rcx_patterns.rules]
  write_spef $spef
  puts "extracted to $spef"
  exit 0
}

# Parasitics come before the constraints, since the port delays count from the
# register nearest the mean clock arrival, which the constraints find as they
# are read.
read_spef [require $spef]
set clock_tree_built 1
read_sdc [require [setting ECO_SDC constraints/ibc_top_func.sdc]]
set_propagated_clock [all_clocks]
puts "eco timing of $layout, mode [setting ECO_MODE func], corner $corner"

set channel [open $out_path w]
proc emit {args} {
  puts $::channel [join $args \t]
}
proc ps {value} {
  return [format %.2f $value]
}

# hold padding and port buffers
proc padding {inst} {
  set master [get_property $inst ref_name]
  set name [get_full_name $inst]
  return [expr {[string match HB* $master] || [regexp {^(hold|eco_hold)\d+} $name]}]
}
proc port_buffer {inst} {
  return [regexp {^(input|output)\d+$|_port$} [get_full_name $inst]]
}
set cells {}
foreach inst [get_cells *] {
  if {[padding $inst] || [port_buffer $inst]} {
    lappend cells $inst
  }
}

# cell delay from its input to its output, late and early, worst of both edges
proc delay {inst} {
  set in [get_pins -of_objects $inst -filter "direction == input"]
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set late 0.0
  set early 1e9
  foreach edge {rise fall} {
    set a [get_property $in arrival_max_$edge]
    set y [get_property $out arrival_max_$edge]
    if {$a ne "" && $y ne "" && abs($a) < 1e6 && abs($y) < 1e6} {
      set late [expr {max($late, $y - $a)}]
    }
    set a [get_property $in arrival_min_$edge]
    set y [get_property $out arrival_min_$edge]
    if {$a ne "" && $y ne "" && abs($a) < 1e6 && abs($y) < 1e6} {
      set early [expr {min($early, $y - $a)}]
    }
  }
  return [list $late [expr {$early > 1e8 ? 0.0 : $early}]]
}
proc pin_slack {pin kind} {
  set value [get_property $pin slack_$kind]
  if {$value eq "" || abs($value) > 1e6} {
    return 1e6
  }
  return $value
}

foreach inst $cells {
  set out [get_pins -of_objects $inst -filter "direction == output"]
  lassign [delay $inst] late early
  emit cell [get_full_name $inst] [get_property $inst ref_name] [ps $late] [ps $early] \
    [ps [pin_slack $out max]] [ps [pin_slack $out min]]
}

# ends near or over their limit, with the padding on each worst path
proc path_cells {end} {
  set found {}
  foreach pin [[$end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      if {[padding $inst] || [port_buffer $inst]} {
        lappend found [get_full_name $inst]
      }
    }
  }
  return $found
}
foreach {kind delay_type} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay_type -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $threshold]
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set start ""
    catch {set start [get_full_name [[[$end path] start_path] pin]]}
    emit end $kind $pin [ps [expr {[$end slack] * 1e12}]] $start {*}[path_cells $end]
  }
}

# pins over their slew limit
set slew_report [file rootname $out_path].slew
sta::redirect_file_begin $slew_report
report_check_types -max_slew -violators
sta::redirect_file_end
close $channel
puts "eco timing written to $out_path"
