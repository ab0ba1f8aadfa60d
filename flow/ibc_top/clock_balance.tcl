# A root clk_row_ROW_SIDE heads the tree of one group of a row's registers. Its registers are
# delayed until their mean clock arrival meets that of the row's engine registers, which is the
# arrival at the engine's clk pin plus the insertion delay of its view.
namespace eval clock_balance {
  variable delay_cell BUFx4f_ASAP7_75t_R
  variable tolerance 10.0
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

# {root {mean target}} at the slow corner
proc clock_balance::times {} {
  set by_register [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
    dict set by_register [get_full_name [$pin instance]] $time
  }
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
    if {$count == 0} {
      continue
    }
    regexp {^clk_row_([0-9]+)_} $name -> row
    set engine [expr {[get_property [get_pins u_eng$row/clk] arrival_max_rise] + $::engine_insertion}]
    dict set times $name [list [expr {$total / $count}] $engine]
  }
  return $times
}

# the delay buffer that drives a root, if its own chain has one left
proc clock_balance::last_delay {name {pattern ""}} {
  if {$pattern eq ""} {
    set pattern ${name}_delay*
  }
  set driver [[[[ord::get_db_block] findInst $name] findITerm A] getNet]
  foreach term [$driver getITerms] {
    set inst [$term getInst]
    if {[$term getIoType] eq "OUTPUT" && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# takes the buffer out and hands its loads to its input net
proc clock_balance::undelay {name {pattern ""}} {
  set inst [last_delay $name $pattern]
  if {$inst eq ""} {
    return 0
  }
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
  return 1
}

# a delay buffer joins its root's fence
proc clock_balance::delay {name} {
  variable delay_cell
  set buffer [insert_buffer -buffer_cell [get_lib_cells */$delay_cell] -load_pins [get_pins $name/A] \
    -buffer_name ${name}_delay -net_name ${name}_delay]
  set region [[[ord::get_db_block] findInst $name] getRegion]
  if {$region ne "NULL"} {
    $region addInst [[ord::get_db_block] findInst [get_full_name $buffer]]
  }
}

# timer pins that a tap drives
proc clock_balance::tap_loads {row} {
  set tap [[[ord::get_db_block] findInst clk_tap_$row] findITerm Y]
  return [lmap term [[$tap getNet] getITerms] {
    expr {[$term getIoType] eq "INPUT" ? [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] : [continue]}
  }]
}

# The delay that every group of a row needs goes in once, between the tap and the row's roots,
# since a chain for each group crowded the west channel beside the tap.
proc clock_balance::share {} {
  variable delay_cell
  set gaps [dict create]
  dict for {name entry} [times] {
    lassign $entry time target
    regexp {^clk_row_([0-9]+)_} $name -> row
    dict lappend gaps $row [expr {$target - $time}]
  }
  dict for {row values} $gaps {
    set count [expr {max(0, int([tcl::mathfunc::min {*}$values] / 25.0))}]
    set pins [lmap pin [tap_loads $row] {expr {[string match u_eng* [get_full_name $pin]] ? [continue] : $pin}}]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell [get_lib_cells */$delay_cell] -load_pins $pins \
        -buffer_name clk_row_${row}_delay -net_name clk_row_${row}_delay
    }
    puts "row $row: $count shared delay buffers"
  }
}

# Once the routes are known the chains are trimmed both ways, since a group that the placement's
# estimate balanced can come out up to 60 ps late on global routes.
proc clock_balance::trim {rounds update} {
  variable tolerance
  for {set round 0} {$round < $rounds} {incr round} {
    set times [times]
    puts "clock trim round $round: [lmap {name entry} $times {format {%s %.1f/%.1f} $name {*}$entry}]"
    set settled 1
    dict for {name entry} $times {
      lassign $entry time target
      if {$time < $target - $tolerance} {
        delay $name
        set settled 0
      } elseif {$time > $target + $tolerance && [undelay $name]} {
        set settled 0
      }
    }
    if {$settled} {
      break
    }
    eval $update
  }
}

# Where a station tree comes out later than its engine's registers, as when the engine's own tree
# is shortened, the engine pins are delayed instead, all to the latest station group, so that the
# rows stay together.
proc clock_balance::engines {} {
  variable delay_cell
  variable tolerance
  set times [times]
  set latest 0.0
  dict for {name entry} $times {
    if {[regexp {_(west|east)$} $name]} {
      set latest [expr {max($latest, [lindex $entry 0])}]
    }
  }
  set targets [dict create]
  dict for {name entry} $times {
    regexp {^clk_row_([0-9]+)_} $name -> row
    dict set targets $row [lindex $entry 1]
  }
  dict for {row target} $targets {
    set count [expr {max(0, int(($latest - $target + $tolerance / 2) / 22.0))}]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell [get_lib_cells */$delay_cell] -load_pins [get_pins u_eng$row/clk] \
        -buffer_name u_eng${row}_clk_delay -net_name u_eng${row}_clk_delay
    }
    puts [format "engine %s: registers at %.1f ps, latest station group %.1f ps, %d delay buffers" $row $target $latest $count]
  }
}

proc clock_balance::run {rounds update} {
  variable tolerance
  engines
  eval $update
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
          delay $name
        }
        set settled 0
      }
    }
    if {$settled} {
      break
    }
    eval $update
  }
}

# axi_clk follows the mean arrival of clk at its registers, within one delay buffer, by buffers
# taken in or out before the root of its north tree. The enable stages on the column chain keep
# their place after the chain.
proc clock_balance::follow_axi {rounds update} {
  variable delay_cell
  for {set round 0} {$round < $rounds} {incr round} {
    set core [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]]
    set axi [::clock_arrival::mean [dict get [::clock_arrival::sinks axi_clk] slow]]
    puts [format "mean register clock arrival: clk %.1f ps, axi_clk %.1f ps" $core $axi]
    if {$core - $axi > 20.0} {
      for {set step 0} {$step < max(1, int(($core - $axi) / 30.0))} {incr step} {
        insert_buffer -buffer_cell [get_lib_cells */$delay_cell] -load_pins [get_pins axi_root_north/A] \
          -buffer_name axi_clk_delay -net_name axi_clk_delay
      }
    } elseif {$axi - $core > 20.0} {
      if {![undelay axi_root_north axi_clk_delay*]} {
        break
      }
    } else {
      break
    }
    eval $update
  }
}
