# A root clk_row_ROW_SIDE heads the tree of one group of a row's registers. Every group is delayed
# until its mean clock arrival meets the mean arrival at the engines' registers, which is the mean
# arrival at the engines' clk pins plus the engine's own register arrival (engine_insertion.tcl).
# The engine pins are never delayed.
namespace eval clock_balance {
  variable delay_cell BUFx4f_ASAP7_75t_SL
  variable tolerance 10.0

  # Delay in ps of the cells that make up delay chains, at a light load (one root or chain input),
  # from the libraries of each corner. SLVT cells slow down from FF to SS as the engine's tree does,
  # large SLVT buffers less and RVT cells more. The HB cells give the coarse steps, and a change of
  # size or flavour among the buffers gives steps of 1 to 10 ps.
  variable delays {
    BUFx24_ASAP7_75t_SL {slow 26.4 typical 21.1 fast 17.9}
    BUFx16f_ASAP7_75t_SL {slow 20.2 typical 16.1 fast 13.5}
    BUFx12f_ASAP7_75t_SL {slow 16.3 typical 12.9 fast 10.8}
    HB4xp67_ASAP7_75t_SL {slow 54.0 typical 40.2 fast 32.4}
    HB2xp67_ASAP7_75t_SL {slow 33.7 typical 25.1 fast 19.9}
    HB1xp67_ASAP7_75t_SL {slow 24.6 typical 18.1 fast 14.0}
    BUFx2_ASAP7_75t_SL {slow 18.5 typical 14.2 fast 11.5}
    BUFx4f_ASAP7_75t_SL {slow 17.5 typical 13.6 fast 11.0}
    BUFx6f_ASAP7_75t_SL {slow 15.9 typical 12.4 fast 10.2}
    HB4xp67_ASAP7_75t_R {slow 87.0 typical 59.4 fast 43.9}
    HB2xp67_ASAP7_75t_R {slow 52.7 typical 36.5 fast 27.1}
    HB1xp67_ASAP7_75t_R {slow 37.9 typical 26.4 fast 19.4}
    BUFx2_ASAP7_75t_R {slow 28.3 typical 20.7 fast 15.8}
    BUFx4f_ASAP7_75t_R {slow 26.9 typical 19.8 fast 15.2}
    BUFx6f_ASAP7_75t_R {slow 24.3 typical 18.1 fast 14.0}
  }
}

proc clock_balance::roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_row_[0-9]+_[a-z]+$} [$inst getName]]} {
      lappend roots [$inst getName]
    }
  }
  return [lsort -dictionary $roots]
}

# registers below a root, through the tree's buffers and inverters
proc clock_balance::members {name} {
  set nets [list [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} {
        continue
      }
      set inst [$term getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        # the database escapes bus brackets, the timer does not
        dict set found [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  return $found
}

# The delay chain before a pin, nearest cell first: the delay cells that each drive nothing but the
# next. It is found by structure, so that names given by an earlier run or an edit do not matter.
# The feeds and the trunk end it.
proc clock_balance::chain {inst_name pin} {
  variable delays
  set chain {}
  set term [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  while 1 {
    set net [$term getNet]
    if {$net eq "NULL"} {
      break
    }
    set loads 0
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "INPUT"} {
        incr loads
      } elseif {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || $loads != 1 || ![dict exists $delays [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set term [$driver findITerm A]
  }
  return $chain
}

proc clock_balance::cell_delay {master corner} {
  variable delays
  return [dict get $delays $master $corner]
}

# clock arrival at a pin at one corner, midway between early and late, as the port budgets take it
proc clock_balance::pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "clock balance: no arrival of clk at $pin at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# {root {mean target}} at the slow corner
proc clock_balance::times {} {
  set by_register [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
    dict set by_register [get_full_name [$pin instance]] $time
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ibc_engine"} {
      lappend pins [pin_arrival [get_pins [$inst getName]/clk] slow]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $::engine_arrival(slow)}]
  set times [dict create]
  foreach name [roots] {
    set total 0.0
    set count 0
    foreach register [dict keys [members $name]] {
      if {[dict exists $by_register $register]} {
        set total [expr {$total + [dict get $by_register $register]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set times $name [list [expr {$total / $count}] $target]
    }
  }
  return $times
}

# A delay cell before a pin stands beside the pin's cell, in its fence. The long wire to a root
# amid its registers stays with the feed: a delay cell that drove it took several times its own
# delay, and a trim that resized it missed by up to 30 ps.
proc clock_balance::delay {inst_name pin {master ""}} {
  variable delay_cell
  if {$master eq ""} {
    set master $delay_cell
  }
  set buffer [insert_buffer -buffer_cell [get_lib_cells */$master] -load_pins [get_pins $inst_name/$pin] \
    -buffer_name ${inst_name}_delay -net_name ${inst_name}_delay]
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $buffer]]
  set load [$block findInst $inst_name]
  $inst setLocation {*}[$load getLocation]
  set region [$load getRegion]
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  return $inst
}

# takes out the nearest cell of the chain before a pin and hands its loads to its input net
proc clock_balance::undelay {inst_name pin} {
  set chain [chain $inst_name $pin]
  if {![llength $chain]} {
    return ""
  }
  set inst [lindex $chain 0]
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
  return [$input getName]
}

# Delay cells to add before a pin so that the gap of each corner, {corner ps}, is best met: the
# count of coarse and fine cells with the least worst error over the corners.
proc clock_balance::fit {gaps coarse fine} {
  set best ""
  for {set big 0} {$big <= 12} {incr big} {
    for {set small 0} {$small <= 4} {incr small} {
      set error 0.0
      dict for {corner gap} $gaps {
        set added [expr {$big * [cell_delay $coarse $corner] + $small * [cell_delay $fine $corner]}]
        set error [expr {max($error, abs($gap - $added))}]
      }
      if {$best eq "" || $error < [lindex $best 0] - 0.5} {
        set best [list $error $big $small]
      }
    }
  }
  return [lrange $best 1 2]
}

# A group that comes out later than the engines' registers is reported: the engine pins stay as
# they are, and such a group needs a faster tree.
proc clock_balance::report_late {} {
  variable tolerance
  dict for {name entry} [times] {
    lassign $entry time target
    if {$time > $target + $tolerance} {
      puts [format "clock balance: %s at %.1f ps stands %.1f ps after the engines' registers" $name $time [expr {$time - $target}]]
    }
  }
}

# Once the routes are known the chains are trimmed both ways, since a group that the placement's
# estimate balanced can come out up to 60 ps off on global routes.
proc clock_balance::trim {rounds update} {
  variable tolerance
  for {set round 0} {$round < $rounds} {incr round} {
    set times [times]
    puts "clock trim round $round: [lmap {name entry} $times {format {%s %.1f/%.1f} $name {*}$entry}]"
    set settled 1
    dict for {name entry} $times {
      lassign $entry time target
      if {$time < $target - $tolerance} {
        delay $name A
        set settled 0
      } elseif {$time > $target + $tolerance && [undelay $name A] ne ""} {
        set settled 0
      }
    }
    if {$settled} {
      break
    }
    eval $update
  }
  report_late
}

# {root {slow gap fast gap}}: how much later each group must come to meet the engines' registers
proc clock_balance::gaps {} {
  set sinks [::clock_arrival::sinks clk]
  set gaps [dict create]
  foreach corner {slow fast} {
    set by_register [dict create]
    dict for {pin time} [dict get $sinks $corner] {
      dict set by_register [get_full_name [$pin instance]] $time
    }
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "ibc_engine"} {
        lappend pins [pin_arrival [get_pins [$inst getName]/clk] $corner]
      }
    }
    set target [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $::engine_arrival($corner)}]
    foreach name [roots] {
      set times {}
      foreach register [dict keys [members $name]] {
        if {[dict exists $by_register $register]} {
          lappend times [dict get $by_register $register]
        }
      }
      if {[llength $times]} {
        dict set gaps $name $corner [expr {$target - [tcl::mathop::+ {*}$times] / [llength $times]}]
      }
    }
  }
  return $gaps
}

# Each group takes the HB4 cells and buffers that best meet the engines' registers at the slow and
# fast corners together.
proc clock_balance::run {rounds update} {
  variable tolerance
  for {set round 0} {$round < $rounds} {incr round} {
    set gaps [gaps]
    puts "clock balance round $round: [lmap {name gap} $gaps {format {%s %+.1f/%+.1f} $name {*}[dict values $gap]}]"
    set settled 1
    dict for {name gap} $gaps {
      if {[dict get $gap slow] <= $tolerance && [dict get $gap fast] <= $tolerance} {
        continue
      }
      lassign [fit $gap HB4xp67_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL] big small
      for {set step 0} {$step < $small} {incr step} {
        delay $name A BUFx4f_ASAP7_75t_SL
      }
      for {set step 0} {$step < $big} {incr step} {
        delay $name A HB4xp67_ASAP7_75t_SL
      }
      if {$big + $small > 0} {
        set settled 0
      }
    }
    if {$settled} {
      break
    }
    eval $update
  }
  report_late
}

# axi_clk follows the mean arrival of clk at its registers at the slow and fast corners, by HB4
# cells and buffers before the root of its north tree, after the north hops of cts_pre.tcl. The
# enable stages on the column chain keep their place.
proc clock_balance::follow_axi {rounds update} {
  variable tolerance
  for {set round 0} {$round < $rounds} {incr round} {
    set core [::clock_arrival::sinks clk]
    set axi [::clock_arrival::sinks axi_clk]
    set gaps [dict create]
    foreach corner {slow fast} {
      dict set gaps $corner [expr {[::clock_arrival::mean [dict get $core $corner]] - [::clock_arrival::mean [dict get $axi $corner]]}]
    }
    puts [format "axi_clk against the clk mean: %+.1f ps slow, %+.1f ps fast" [dict get $gaps slow] [dict get $gaps fast]]
    if {abs([dict get $gaps slow]) <= $tolerance && abs([dict get $gaps fast]) <= $tolerance} {
      break
    }
    if {[dict get $gaps slow] < 0} {
      if {[undelay axi_root_north A] eq ""} {
        break
      }
    } else {
      lassign [fit $gaps HB4xp67_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL] big small
      if {$big + $small == 0} {
        break
      }
      for {set step 0} {$step < $small} {incr step} {
        delay axi_root_north A BUFx4f_ASAP7_75t_SL
      }
      for {set step 0} {$step < $big} {incr step} {
        delay axi_root_north A HB4xp67_ASAP7_75t_SL
      }
    }
    eval $update
  }
}
