# A root clk_row_ROW_SIDE heads the tree of one group of a row's registers. Every group is delayed
# until its mean clock arrival meets the mean arrival at the engines' registers, which is the mean
# arrival at the engines' clk pins plus the engine's own register arrival (engine_insertion.tcl).
# The engine pins are never delayed.
namespace eval clock_balance {
  variable delay_cell BUFx4f_ASAP7_75t_R
  variable tolerance 10.0

  # Delay in ps of the cells that make up delay chains, at a light load (one root or chain input),
  # from the libraries of each corner. The HB cells give the coarse steps, and a change of size
  # among the buffers gives steps of 1 to 5 ps.
  variable delays {
    HB4xp67_ASAP7_75t_R {slow 87.0 typical 59.4 fast 43.9}
    HB3xp67_ASAP7_75t_R {slow 69.1 typical 47.5 fast 35.2}
    HB2xp67_ASAP7_75t_R {slow 52.7 typical 36.5 fast 27.1}
    HB1xp67_ASAP7_75t_R {slow 37.9 typical 26.4 fast 19.4}
    BUFx5_ASAP7_75t_R {slow 32.1 typical 23.7 fast 18.4}
    BUFx2_ASAP7_75t_R {slow 28.3 typical 20.7 fast 15.8}
    BUFx4f_ASAP7_75t_R {slow 26.9 typical 19.8 fast 15.2}
    BUFx3_ASAP7_75t_R {slow 25.4 typical 18.9 fast 14.5}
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
# A shared row delay drives several roots and ends the chain, and so do the feeds and the trunk.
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

# {root {mean target}} at the slow corner
proc clock_balance::times {} {
  set by_register [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
    dict set by_register [get_full_name [$pin instance]] $time
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ibc_engine"} {
      lappend pins [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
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

# a delay buffer before a pin, in the fence of the pin's cell
proc clock_balance::delay {inst_name pin {master ""}} {
  variable delay_cell
  if {$master eq ""} {
    set master $delay_cell
  }
  set buffer [insert_buffer -buffer_cell [get_lib_cells */$master] -load_pins [get_pins $inst_name/$pin] \
    -buffer_name ${inst_name}_delay -net_name ${inst_name}_delay]
  set region [[[ord::get_db_block] findInst $inst_name] getRegion]
  if {$region ne "NULL"} {
    $region addInst [[ord::get_db_block] findInst [get_full_name $buffer]]
  }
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

# timer pins that a tap drives
proc clock_balance::tap_loads {row} {
  set tap [[[ord::get_db_block] findInst clk_tap_$row] findITerm Y]
  return [lmap term [[$tap getNet] getITerms] {
    expr {[$term getIoType] eq "INPUT" ? [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] : [continue]}
  }]
}

# The delay that every group on a tap needs goes in once, between the tap and the roots, since a
# chain for each group crowded the west channel beside the tap. The east roots hang one trunk level
# higher and keep their own chains.
proc clock_balance::share {} {
  variable delay_cell
  set gaps [dict create]
  dict for {name entry} [times] {
    lassign $entry time target
    if {[regexp {^clk_row_([0-9]+)_(west|channel|north)$} $name -> row]} {
      dict lappend gaps $row [expr {$target - $time}]
    }
  }
  dict for {row values} $gaps {
    set count [expr {max(0, int([tcl::mathfunc::min {*}$values] / 30.0))}]
    set pins [lmap pin [tap_loads $row] {expr {[string match u_eng* [get_full_name $pin]] ? [continue] : $pin}}]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell [get_lib_cells */$delay_cell] -load_pins $pins \
        -buffer_name clk_row_${row}_delay -net_name clk_row_${row}_delay
    }
    puts "row $row: $count shared delay buffers"
  }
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

proc clock_balance::run {rounds update} {
  variable tolerance
  share
  eval $update
  for {set round 0} {$round < $rounds} {incr round} {
    set times [times]
    puts "clock balance round $round: [lmap {name entry} $times {format {%s %.1f/%.1f} $name {*}$entry}]"
    set settled 1
    dict for {name entry} $times {
      lassign $entry time target
      if {$time < $target - $tolerance} {
        for {set step 0} {$step < max(1, int(($target - $time) / 30.0))} {incr step} {
          delay $name A
        }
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
      lassign [fit $gaps HB4xp67_ASAP7_75t_R BUFx4f_ASAP7_75t_R] big small
      if {$big + $small == 0} {
        break
      }
      for {set step 0} {$step < $small} {incr step} {
        delay axi_root_north A BUFx4f_ASAP7_75t_R
      }
      for {set step 0} {$step < $big} {incr step} {
        delay axi_root_north A HB4xp67_ASAP7_75t_R
      }
    }
    eval $update
  }
}
