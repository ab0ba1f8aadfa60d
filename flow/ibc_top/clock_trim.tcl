# The router's estimates put every register group within 10 ps of its target, yet on extracted wires
# layout run close 3 had port registers 74 ps from the mean at SS. After detailed routing the groups
# are therefore timed in OpenROAD on extracted wires, as the clock latency check and sign-off time
# them, and the delay chains before the roots, the engine pins and the AXI north root are trimmed by
# an incremental route.
source [file join [file dirname [info script]] clock_balance.tcl]

namespace eval clock_trim {
  variable project_root [file normalize [file join [file dirname [info script]] .. ..]]
  variable folder [file join $::env(OBJECTS_DIR) clock_trim]
  variable step 24.0
  variable tolerance 10.0
  variable touched {}
  variable added {}
}

# {registers {name latency} axi {name latency} engines {row time}} at one corner
proc clock_trim::measure {round corner} {
  variable project_root
  variable folder
  file mkdir $folder
  set def [file join $folder round_$round.def]
  set report [file join $folder round_${round}_$corner.txt]
  set list [file join $folder round_${round}_$corner.registers]
  set hold_list [file join $folder round_${round}_$corner.hold]
  file delete $list $hold_list
  if {![file exists $def]} {
    write_def $def
  }
  set views [file dirname [lindex $::env(ADDITIONAL_LEFS) 0]]

  # the check exits 1 while port registers stand outside the window, which is expected here
  catch {
    exec env CLOCK_CORNER=$corner CLOCK_LAYOUT=$def CLOCK_SDC=$::env(FUNC_SDC) \
      CLOCK_PLATFORM_DIR=$::env(PLATFORM_DIR) CLOCK_BLOCK_VIEWS=$views \
      CLOCK_REPORT=$report CLOCK_REGISTERS=$list CLOCK_HOLD_CELLS=$hold_list \
      openroad -exit -no_splash [file join $project_root scripts clock_latency.tcl] \
      >& [file join $folder round_${round}_$corner.log]
  }
  if {![file exists $list]} {
    error "clock trim: no register latencies from round $round at the $corner corner, see [file join $folder round_${round}_$corner.log]"
  }

  set result [dict create registers {} axi {} engines {} holds {}]
  set channel [open $list]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
      lassign $line name clock time
      dict set result [expr {$clock eq "clk" ? "registers" : "axi"}] $name $time
    }
  }
  close $channel
  set channel [open $hold_list]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 4} {
      dict set result holds [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^u_eng(\d+)/clk \+ \S+\s+clk\s+1\s+(\S+)} $line -> row time]} {
      dict set result engines $row $time
    }
  }
  close $channel
  foreach line [lrange [split [string trim [exec tail -3 $report]] \n] end-1 end] {
    puts "clock trim round $round, $corner: $line"
  }
  return $result
}

proc clock_trim::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_trim::buffers_for {gap} {
  variable step
  return [expr {int((abs($gap) + $step / 2) / $step)}]
}

# a delay buffer before a load pin, its net and the pin's old net marked for routing
proc clock_trim::add {pins name} {
  variable touched
  variable added
  set block [ord::get_db_block]
  set old [get_full_name [get_nets -of_objects [lindex $pins 0]]]
  set driver ""
  foreach term [[$block findNet $old] getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      set driver [$term getInst]
    }
  }
  set buffer [insert_buffer -buffer_cell [get_lib_cells */$clock_balance::delay_cell] -load_pins $pins \
    -buffer_name ${name}_trim -net_name ${name}_trim]
  set inst [$block findInst [get_full_name $buffer]]

  # The buffer stands beside the old driver, where the chain is. Placed by the command, one before an
  # engine pin came out 118 ps slow.
  if {$driver ne ""} {
    $inst setLocation {*}[$driver getLocation]
  }
  lappend touched $old [[[$inst findITerm Y] getNet] getName]
  lappend added [$inst getName]
}

# takes out the delay buffer that drives a pin, if its name marks it as one
proc clock_trim::remove {inst_name pin pattern} {
  variable touched
  set block [ord::get_db_block]
  set driver_net [[[$block findInst $inst_name] findITerm $pin] getNet]
  set buffer ""
  foreach term [$driver_net getITerms] {
    if {[$term getIoType] eq "OUTPUT" && [string match $pattern [[$term getInst] getName]]} {
      set buffer [$term getInst]
    }
  }
  if {$buffer eq ""} {
    return 0
  }
  set input [[$buffer findITerm A] getNet]
  foreach term [$driver_net getITerms] {
    if {[$term getInst] ne $buffer} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $driver_net
  lappend touched [$input getName]
  return 1
}

proc clock_trim::adjust {inst_name pin pattern gap name} {
  set count [buffers_for $gap]
  set done 0
  for {set i 0} {$i < $count} {incr i} {
    if {$gap > 0} {
      add [get_pins $inst_name/$pin] $name
      incr done
    } elseif {[remove $inst_name $pin $pattern]} {
      incr done -1
    }
  }
  return $done
}

# mean latency of the registers below each root
proc clock_trim::groups {registers} {
  set groups [dict create]
  foreach root [clock_balance::roots] {
    set values {}
    foreach name [dict keys [clock_balance::members $root]] {
      if {[dict exists $registers $name]} {
        lappend values [dict get $registers $name]
      }
    }
    if {[llength $values]} {
      dict set groups $root [mean $values]
    }
  }
  return $groups
}

# A group's lead or lag on the mean, as a share of the mean, averaged over the slow and fast corners
# and given in slow picoseconds. A tree with more wire than its neighbours lags further at FF than at
# SS: trimmed on the slow corner alone, row 5's east stations stood 9 ps late at SS and 37 ps at FF.
proc clock_trim::gap {slow slow_target fast fast_target} {
  return [expr {($slow_target - $slow + ($fast_target - $fast) * $slow_target / $fast_target) / 2.0}]
}

proc clock_trim::edit {slow fast} {
  variable tolerance
  set slow_groups [groups [dict get $slow registers]]
  set fast_groups [groups [dict get $fast registers]]

  # Every group and engine meets the mean of all clk registers, which is what the port window is
  # centred on.
  set slow_target [mean [dict values [dict get $slow registers]]]
  set fast_target [mean [dict values [dict get $fast registers]]]
  dict for {root time} $slow_groups {
    set gap [gap $time $slow_target [dict get $fast_groups $root] $fast_target]
    set moved 0
    if {abs($gap) > $tolerance} {
      set moved [adjust $root A ${root}_* $gap $root]
    }
    puts [format "clock trim %s: %.1f / %.1f ps against %.1f / %.1f, %+d buffers" $root $time \
      [dict get $fast_groups $root] $slow_target $fast_target $moved]
  }
  dict for {row time} [dict get $slow engines] {
    set gap [gap $time $slow_target [dict get $fast engines $row] $fast_target]
    set moved 0
    if {abs($gap) > $tolerance} {
      set moved [adjust u_eng$row clk u_eng${row}_clk_* $gap u_eng${row}_clk]
    }
    puts [format "clock trim engine %s: %.1f / %.1f ps against %.1f / %.1f, %+d buffers" $row $time \
      [dict get $fast engines $row] $slow_target $fast_target $moved]
  }

  # axi_clk before its north tree, against the same mean
  set axi [mean [dict values [dict get $slow axi]]]
  set fast_axi [mean [dict values [dict get $fast axi]]]
  set gap [gap $axi $slow_target $fast_axi $fast_target]
  set moved 0
  if {abs($gap) > $tolerance && [[ord::get_db_block] findInst axi_root_north] ne "NULL"} {
    set moved [adjust axi_root_north A axi_clk_* $gap axi_clk]
  }
  puts [format "clock trim axi_clk: %.1f / %.1f ps against %.1f / %.1f, %+d buffers" $axi $fast_axi \
    $slow_target $fast_target $moved]
}

# Hold repair before routing sized its cells on estimates: on extracted wires of run close 5 the west
# station inputs kept 10 to 110 ps of hold slack at FF, while 463 of them missed setup at SS by up to
# 40 ps. A chain of hold cells that ends at registers, on paths that miss setup at SS, loses cells
# from its start while the hold slack at its end, at SS and at FF, stays above 25 ps. Chains
# further up a path are kept, because with them taken out as well each chain spent the same slack
# and hold missed by 67 ps at SS on 417 ends.
proc clock_trim::release {slow fast} {
  variable touched
  set margin 25.0
  set block [ord::get_db_block]
  set slow_cells [dict get $slow holds]
  set fast_cells [dict get $fast holds]

  # chains of hold cells, each from its first cell
  set chains {}
  foreach name [dict keys $fast_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set driver ""
    foreach term [[[$inst findITerm A] getNet] getITerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        set driver [[$term getInst] getName]
      }
    }
    if {[dict exists $fast_cells $driver]} {
      continue
    }
    set chain [list $name]
    while 1 {
      set loads [lmap term [[[$inst findITerm Y] getNet] getITerms] {
        expr {[$term getIoType] eq "INPUT" ? [$term getInst] : [continue]}
      }]
      if {[llength $loads] != 1 || ![dict exists $fast_cells [[lindex $loads 0] getName]]} {
        break
      }
      set inst [lindex $loads 0]
      lappend chain [$inst getName]
    }
    set ends_at_registers 1
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
      if {[$term getIoType] eq "INPUT" && ![regexp {^(DFF|SDF)} [[[$term getInst] getMaster] getName]]} {
        set ends_at_registers 0
      }
    }
    if {$ends_at_registers} {
      lappend chains $chain
    }
  }

  set released 0
  foreach chain $chains {
    set setup [tcl::mathfunc::min {*}[lmap name $chain {lindex [dict get $slow_cells $name] 2}]]
    set fast_hold [tcl::mathfunc::min {*}[lmap name $chain {lindex [dict get $fast_cells $name] 1}]]
    set slow_hold [tcl::mathfunc::min {*}[lmap name $chain {lindex [dict get $slow_cells $name] 1}]]
    if {$setup >= 0} {
      continue
    }
    foreach name $chain {
      set fast_delay [lindex [dict get $fast_cells $name] 0]
      set slow_delay [lindex [dict get $slow_cells $name] 0]
      if {$fast_hold - $fast_delay < $margin || $slow_hold - $slow_delay < $margin} {
        break
      }
      set fast_hold [expr {$fast_hold - $fast_delay}]
      set slow_hold [expr {$slow_hold - $slow_delay}]
      set inst [$block findInst $name]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach term [$output getITerms] {
        if {[$term getInst] ne $inst} {
          $term disconnect
          $term connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      lappend touched [$input getName]
      incr released
    }
  }
  puts "clock trim: $released hold cells taken out of [llength $chains] chains"
}

# New cells are legalized with every other cell locked, and only the nets whose pins changed are
# routed again.
proc clock_trim::route {} {
  variable touched
  variable added
  if {[llength $touched] == 0} {
    global_route -end_incremental
    return
  }
  set block [ord::get_db_block]
  set fillers [lsort -unique [lmap inst [$block getInsts] {
    expr {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}
  }]]
  remove_fillers

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/clock_trim_drc.rpt -verbose 1
  filler_placement $fillers
  global_connect
  set touched {}
  set added {}
}

source $::env(FASTROUTE_TCL)
set rounds [expr {[info exists ::env(CLOCK_TRIM_ROUNDS)] ? $::env(CLOCK_TRIM_ROUNDS) : 1}]
for {set round 0} {$round < $rounds} {incr round} {
  set slow [clock_trim::measure $round slow]
  set fast [clock_trim::measure $round fast]
  global_route -start_incremental
  clock_trim::edit $slow $fast
  clock_trim::route
}
set slow [clock_trim::measure $rounds slow]
set fast [clock_trim::measure $rounds fast]
global_route -start_incremental
clock_trim::release $slow $fast
clock_trim::route
