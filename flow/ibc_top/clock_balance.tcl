# A row is the tree of the top's registers below a root buffer clk_row_NAME, and it belongs to
# engine NAME (the north row to the last engine). An engine counts at its clk pin plus its own
# insertion delay. Each early row root or engine pin gets a delay buffer a round.
namespace eval clock_balance {
  variable delay_cell BUFx4f_ASAP7_75t_R
  variable tolerance 11.0
}

proc clock_balance::rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_row_([A-Za-z0-9]+)$} [$inst getName] -> row]} {
      lappend rows $row
    }
  }
  return [lsort $rows]
}

# registers below a row root, through the tree's buffers and inverters
proc clock_balance::members {row} {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst clk_row_$row] findITerm Y] getNet]]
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
        dict set found [$inst getName] 1
      }
    }
  }
  return $found
}

proc clock_balance::times {} {
  set arrivals [dict get [::clock_arrival::sinks clk] slow]
  set times [dict create]
  foreach row [rows] {
    set members [members $row]
    set total 0.0
    set count 0
    dict for {pin time} $arrivals {
      if {[dict exists $members [get_full_name [$pin instance]]]} {
        set total [expr {$total + $time}]
        incr count
      }
    }
    dict set times row_$row [expr {$total / $count}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ibc_engine"} {
      set engine [$inst getName]
      dict set times $engine [expr {[get_property [get_pins $engine/clk] arrival_max_rise] + $::engine_insertion}]
    }
  }
  return $times
}

# the pin that an item's delay buffers feed
proc clock_balance::pin {item} {
  if {[string match row_* $item]} {
    return [[[ord::get_db_block] findInst clk_$item] findITerm A]
  }
  return [[[ord::get_db_block] findInst $item] findITerm clk]
}

proc clock_balance::delay {item} {
  variable delay_cell
  set name [expr {[string match row_* $item] ? "clk_${item}_delay" : "${item}_clk_delay"}]
  set term [pin $item]
  insert_buffer -buffer_cell [get_lib_cells */$delay_cell] \
    -load_pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] \
    -buffer_name $name -net_name $name
}

# the engine whose group an item joins
proc clock_balance::group {item} {
  if {[regexp {^row_([0-9]+)$} $item -> index]} {
    return u_eng$index
  }
  if {$item eq "row_north"} {
    set engines {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "ibc_engine"} {
        lappend engines [$inst getName]
      }
    }
    return [lindex [lsort -dictionary $engines] end]
  }
  return $item
}

proc clock_balance::run {rounds update} {
  variable tolerance
  for {set round 0} {$round < $rounds} {incr round} {
    set times [times]
    if {$round == 0} {
      # The latest item of each engine's group sets its target, which then stays: taken afresh, it would climb
      # with every buffer that overshoots it.
      set targets [dict create]
      set members [dict create]
      dict for {item time} $times {
        dict lappend members [group $item] $item
      }
      dict for {name items} $members {
        set target [tcl::mathfunc::max {*}[lmap item $items {dict get $times $item}]]
        foreach item $items {
          dict set targets $item $target
        }
      }
    }
    puts "clock balance round $round: [lmap {item time} $times {format {%s %.1f/%.1f} $item $time [dict get $targets $item]}]"
    set settled 1
    dict for {item time} $times {
      set target [dict get $targets $item]
      if {$time < $target - $tolerance} {
        delay $item
        set settled 0
      }
    }
    if {$settled} {
      break
    }
    eval $update
  }
}
