# The router's estimates put every register group within 10 ps of its target, yet on extracted wires
# layout run close 3 had port registers 74 ps from the mean at SS. After detailed routing the groups
# are therefore timed in OpenROAD on extracted wires at SS, TT and FF, as the clock latency check
# and sign-off time them, and the delay chains before the roots and the AXI north root are trimmed
# by an incremental route until every group and every port register is in place.
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] engine_insertion.tcl]

namespace eval clock_trim {
  variable project_root [file normalize [file join [file dirname [info script]] .. ..]]
  variable folder [file join $::env(OBJECTS_DIR) clock_trim]
  variable corners {slow typical fast}
  variable tolerance 10.0
  variable window 47.0
  variable axi_window 94.1
  variable touched {}
  variable added {}
}

# {corner {registers {name time} axi {name time} ports {name 1} crossings {name 1} pins {pin time}
# verdicts lines}}, the three corners timed side by side
proc clock_trim::measure {round} {
  variable project_root
  variable folder
  variable corners
  file mkdir $folder
  set def [file join $folder round_$round.def]
  write_def $def
  set views [file dirname [lindex $::env(ADDITIONAL_LEFS) 0]]

  # the check exits 1 while port registers stand outside the window, which is expected here
  set commands {}
  foreach corner $corners {
    set base [file join $folder round_${round}_$corner]
    file delete $base.registers
    lappend commands [format {CLOCK_CORNER=%s CLOCK_LAYOUT=%s CLOCK_SDC=%s CLOCK_PLATFORM_DIR=%s CLOCK_BLOCK_VIEWS=%s CLOCK_BLOCK_INSERTION=%s CLOCK_REPORT=%s.txt CLOCK_REGISTERS=%s.registers openroad -exit -no_splash %s > %s.log 2>&1} \
      $corner $def $::env(FUNC_SDC) $::env(PLATFORM_DIR) $views $::engine_arrival($corner) $base $base \
      [file join $project_root scripts clock_latency.tcl] $base]
  }
  catch {exec sh -c "[join [lmap command $commands {format {( %s ) &} $command}] { }] wait"}

  set result [dict create]
  foreach corner $corners {
    set base [file join $folder round_${round}_$corner]
    if {![file exists $base.registers]} {
      error "clock trim: no register latencies from round $round at the $corner corner, see $base.log"
    }
    set found [dict create registers {} ports {} crossings {} axi {} pins {} verdicts {}]
    set channel [open $base.registers]
    foreach line [split [read $channel] \n] {
      if {[llength $line] < 4} {
        continue
      }
      lassign $line name clock time flags
      if {$flags eq "block"} {
        dict set found pins $name $time
        continue
      }
      dict set found [expr {$clock eq "clk" ? "registers" : "axi"}] $name $time
      foreach flag [split $flags ,] {
        if {$flag in {port crossing}} {
          dict set found ${flag}s $name 1
        }
      }
    }
    close $channel
    set channel [open $base.txt]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(pass|FAIL|crossing)  } $line]} {
        dict lappend found verdicts $line
        puts "clock trim round $round: $line"
      }
    }
    close $channel
    dict set result $corner $found
  }
  return $result
}

proc clock_trim::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# a delay cell before a pin, as at the tree step, its nets marked for routing
proc clock_trim::add {inst_name pin master} {
  variable touched
  variable added
  set old [[[[ord::get_db_block] findInst $inst_name] findITerm $pin] getNet]
  set inst [clock_balance::delay $inst_name $pin $master]
  lappend touched [$old getName] [[[$inst findITerm Y] getNet] getName]
  lappend added [$inst getName]
}

# takes a chain cell out and hands its loads to its input net
proc clock_trim::remove {inst} {
  variable touched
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
}

# a chain cell takes another size or flavour, and may move to make room
proc clock_trim::resize {inst master} {
  variable touched
  variable added
  $inst swapMaster [[ord::get_db] findMaster $master]
  lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  lappend added [$inst getName]
}

# A group that is late with no chain left moves one trunk stage up: the pin above its chain, or
# that of its feed, goes to the input net of the trunk cell that drives it. The next round adds
# the chain that the earlier clock needs.
proc clock_trim::lift {inst_name pin} {
  variable touched
  set chain [clock_balance::chain $inst_name $pin]
  set term [expr {[llength $chain] ? [[lindex $chain end] findITerm A] : [[[ord::get_db_block] findInst $inst_name] findITerm $pin]}]
  while 1 {
    set net [$term getNet]
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      } elseif {[$other getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    # a feed drives its root alone
    if {$loads == 1} {
      set term [$driver findITerm A]
      continue
    }
    set input [[$driver findITerm A] getNet]
    $term disconnect
    $term connect $input
    lappend touched [$net getName] [$input getName]
    puts "clock trim: $inst_name moves above [$driver getName]"
    return 1
  }
}

# Chains that are tried, as lists of masters: every mix of up to six cells of these. A change of
# size or flavour of one cell gives steps of 1 to 10 ps, and large SLVT against RVT cells shift the
# share of the delay that a chain adds at SS against FF.
namespace eval clock_trim {
  variable chain_masters {
    HB4xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
    HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  }
  variable chain_longest 6
  variable mixes {}

  # The delays of the libraries miss a cell in place by a few ps, so a chain changes by at most
  # three cells a round: a rebuild of five cells at once overshot by 20 ps.
  variable changes_per_round 3
}

proc clock_trim::mixes {} {
  variable chain_masters
  variable chain_longest
  variable mixes
  if {[llength $mixes]} {
    return $mixes
  }
  set mixes [list {}]
  set frontier [list [list {} 0]]
  for {set length 1} {$length <= $chain_longest} {incr length} {
    set next {}
    foreach entry $frontier {
      lassign $entry mix first
      for {set index $first} {$index < [llength $chain_masters]} {incr index} {
        set longer [concat $mix [list [lindex $chain_masters $index]]]
        lappend mixes $longer
        lappend next [list $longer $index]
      }
    }
    set frontier $next
  }
  return $mixes
}

proc clock_trim::chain_delay {masters} {
  variable corners
  return [lmap corner $corners {
    tcl::mathop::+ 0.0 {*}[lmap master $masters {clock_balance::cell_delay $master $corner}]
  }]
}

# Worst share of its allowance that a group uses at any corner after a shift: its mean against
# the target, and its earliest and latest port registers against the window round the mean of
# its clock.
proc clock_trim::cost {shift means targets spans centres window} {
  variable tolerance
  set worst 0.0
  foreach move $shift mean $means target $targets span $spans centre $centres {
    set worst [expr {max($worst, abs($mean + $move - $target) / $tolerance)}]
    if {[llength $span]} {
      lassign $span early late
      set worst [expr {max($worst, ($late + $move - $centre) / $window, ($centre - $early - $move) / $window)}]
    }
  }
  return $worst
}

# The chain before a pin is given the mix of cells with the least cost, each change of a cell
# costing a twentieth of the allowance, so that a chain changes only for a real gain. Cells that
# stay are kept, a cell that goes and one that comes make a resize, and the rest are added or
# taken out. Returns {cost before, cost after, cells changed}.
proc clock_trim::settle {inst_name pin means targets spans centres window} {
  set before [cost [lmap mean $means {expr 0.0}] $means $targets $spans $centres $window]
  if {$before <= 1.0} {
    return [list $before $before 0]
  }
  set chain [clock_balance::chain $inst_name $pin]
  set current [lmap inst $chain {[$inst getMaster] getName}]
  set now [chain_delay $current]
  set best [list $before 0 $current]
  foreach mix [mixes] {
    set kept $current
    set changes 0
    foreach master $mix {
      set at [lsearch -exact $kept $master]
      if {$at >= 0} {
        set kept [lreplace $kept $at $at]
      } else {
        incr changes
      }
    }
    set changes [expr {max($changes, [llength $kept])}]
    if {$changes > $clock_trim::changes_per_round} {
      continue
    }
    set shift [lmap delay [chain_delay $mix] old $now {expr {$delay - $old}}]
    set after [cost $shift $means $targets $spans $centres $window]
    if {$after + 0.05 * $changes < [lindex $best 0] + 0.05 * [lindex $best 1]} {
      set best [list $after $changes $mix]
    }
  }
  lassign $best after changes mix

  # late with the shortest chain
  if {$after > 1.0 && ![llength $mix]} {
    set late 1
    foreach mean $means old $now target $targets {
      if {$mean - $old <= $target} {
        set late 0
      }
    }
    if {$late} {
      foreach inst $chain {
        remove $inst
      }
      lift $inst_name $pin
      return [list $before $after [expr {[llength $chain] + 1}]]
    }
  }

  # cells that stay, then pairs of one going and one coming
  set going {}
  set coming $mix
  foreach inst $chain {
    set at [lsearch -exact $coming [[$inst getMaster] getName]]
    if {$at >= 0} {
      set coming [lreplace $coming $at $at]
    } else {
      lappend going $inst
    }
  }
  while {[llength $going] && [llength $coming]} {
    set going [lassign $going inst]
    set coming [lassign $coming master]
    resize $inst $master
  }
  foreach inst $going {
    remove $inst
  }
  foreach master $coming {
    add $inst_name $pin $master
  }
  return [list $before $after $changes]
}

# Every group meets the mean arrival at the engines' registers, the engines' clk pins plus their
# own register arrival at that corner, and axi_clk meets the clk registers that exchange data with
# the AXI block. Returns the number of groups outside their allowance before the edits.
proc clock_trim::edit {timed} {
  variable corners
  variable window
  variable axi_window
  set outside 0
  set targets {}
  set centres {}
  foreach corner $corners {
    set found [dict get $timed $corner]
    lappend targets [expr {[mean [dict values [dict get $found pins]]] + $::engine_arrival($corner)}]
    lappend centres [mean [dict values [dict get $found registers]]]
  }
  puts [format "clock trim: engines' registers at %s ps, clk registers at %s ps" \
    [join [lmap value $targets {format %.1f $value}] " / "] [join [lmap value $centres {format %.1f $value}] " / "]]

  foreach root [clock_balance::roots] {
    set members [dict keys [clock_balance::members $root]]
    set means {}
    set spans {}
    foreach corner $corners {
      set found [dict get $timed $corner]
      set times {}
      set port_times {}
      foreach name $members {
        if {[dict exists $found registers $name]} {
          lappend times [dict get $found registers $name]
          if {[dict exists $found ports $name]} {
            lappend port_times [dict get $found registers $name]
          }
        }
      }
      lappend means [mean $times]
      lappend spans [expr {[llength $port_times] ? [list [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times]] : {}}]
    }
    lassign [settle $root A $means $targets $spans $centres $window] before after count
    if {$before > 1.0} {
      incr outside
    }
    puts [format "clock trim %s: %s ps against %s, %.2f to %.2f of its allowance, %d edits" $root \
      [join [lmap value $means {format %.1f $value}] " / "] [join [lmap value $targets {format %.1f $value}] " / "] \
      $before $after $count]
  }

  # axi_clk before its north tree
  if {[[ord::get_db_block] findInst axi_root_north] ne "NULL"} {
    set means {}
    set partners {}
    foreach corner $corners {
      set found [dict get $timed $corner]
      lappend means [mean [dict values [dict get $found axi]]]
      set times {}
      dict for {name time} [dict get $found registers] {
        if {[dict exists $found crossings $name]} {
          lappend times $time
        }
      }
      lappend partners [mean $times]
    }
    # The port window of axi_clk moves with its tree, so only the mean is judged here, and the
    # clock latency check judges the port registers.
    lassign [settle axi_root_north A $means $partners [lmap corner $corners {list}] $means $axi_window] before after count
    if {$before > 1.0} {
      incr outside
    }
    puts [format "clock trim axi_clk: %s ps against the clk registers it exchanges data with at %s, %.2f to %.2f of its allowance, %d edits" \
      [join [lmap value $means {format %.1f $value}] " / "] [join [lmap value $partners {format %.1f $value}] " / "] \
      $before $after $count]
  }
  return $outside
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

# the folder may hold the rounds of an earlier run of this step
file delete -force $clock_trim::folder
source $::env(FASTROUTE_TCL)
set rounds [expr {[info exists ::env(CLOCK_TRIM_ROUNDS)] ? $::env(CLOCK_TRIM_ROUNDS) : 6}]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set round 0
while 1 {
  set timed [clock_trim::measure $round]
  set failing [llength [lsearch -all [concat {*}[lmap corner $clock_trim::corners {dict get $timed $corner verdicts}]] FAIL*]]
  global_route -start_incremental
  set outside [clock_trim::edit $timed]
  if {$outside == 0 && $failing == 0} {
    global_route -end_incremental
    break
  }
  if {$round == $rounds} {
    global_route -end_incremental
    error "clock trim: $outside groups outside their allowance and $failing port window checks failing after $rounds rounds, see $clock_trim::folder"
  }
  clock_trim::route
  incr round
}
puts "clock trim: every group in place after $round rounds"

# hold padding is set end by end in the timing ECO that follows (eco.tcl)
