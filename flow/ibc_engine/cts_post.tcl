set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the clock net and the inner nets of the register tree, whose loads are tree buffers
set root [lindex $::bank_clocks 0 2]
set taps [list $root]
set frontier [list $root]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || [$term isClocked] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend next $output
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          lappend taps $output
          break
        }
      }
    }
  }
  set frontier $next
}

# bank clocks on an early branch
# Each bank gets a buffer of its own beside its clock pins, since a bank pin carries 25 fF. The
# collar nets are dont_touch, so hold into the bank (50 ps, fast corner) and at its capture flops
# (196 ps of read data, slow corner) rest on where that buffer joins the tree. Nets within reach
# are tried with two buffer sizes, farther ones only where none leaves the guard, because several
# long wires on one net slow its whole branch.
set reach [expr {80 * $units}]
set guard 20.0
set bank_buffers [lmap name {BUFx6f_ASAP7_75t_R BUFx3_ASAP7_75t_R} {[ord::get_db] findMaster $name}]

# collar flop clock pins, bank input pins and capture flop data pins of one bank
proc bank_collar {bank} {
  set clocks {}
  set inputs {}
  set captures {}
  foreach term [$bank getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch]} {
      continue
    }
    if {[$term isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend captures [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
      continue
    }
    lappend inputs [sta::find_pin "[$bank getName]/[[$term getMTerm] getName]"]
    foreach gate [$net getITerms] {
      if {![$gate isOutputSignal]} {
        continue
      }
      foreach input [[$gate getInst] getITerms] {
        set source [$input getNet]
        if {[$input isInputSignal] && $source ne "NULL" && [$source isDoNotTouch]} {
          foreach flop [$source getITerms] {
            if {[$flop isOutputSignal]} {
              lappend clocks [sta::find_pin "[[$flop getInst] getName]/CLK"]
            }
          }
        }
      }
    }
  }
  return [list $clocks $inputs $captures]
}

# worst hold of the collar paths into a bank and of its read data at the capture flops
proc bank_hold {clocks inputs captures} {
  set path [lindex [find_timing_paths -from $clocks -to $inputs -path_delay min] 0]
  set slack [expr {$path eq "" ? 1e9 : [sta::time_sta_ui [$path slack]]}]
  foreach pin $captures {
    set slack [expr {min($slack, [get_property $pin slack_min])}]
  }
  return $slack
}

# driver of a tree net, or the clock port
proc driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getLocation]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

foreach bank [lsort -unique [lmap entry $::bank_clocks {lindex $entry 0}]] {
  set label [regsub -all {[^A-Za-z0-9]+} [$bank getName] _]
  set buffer [odb::dbInst_create $block [lindex $bank_buffers 0] "${label}_clkbuf"]
  set leaf [odb::dbNet_create $block "${label}_clk"]
  [$buffer findITerm Y] connect $leaf
  set pins_x {}
  set pins_y {}
  foreach entry $::bank_clocks {
    lassign $entry inst pin
    if {$inst eq $bank} {
      set term [$bank findITerm $pin]
      $term connect $leaf
      lassign [$term getAvgXY] found x y
      lappend pins_x $x
      lappend pins_y $y
    }
  }

  # beside the clock pins, just outside the keep-out
  set box [$bank getBBox]
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$keepout xMin] <= [$box xMin] && [$keepout xMax] >= [$box xMax]} {
      set box $keepout
    }
  }
  set x [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
  set x [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] : [$box xMin] - [[$buffer getMaster] getWidth]}]
  set y [expr {min([tcl::mathop::+ {*}$pins_y] / [llength $pins_y], [$box yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  lassign [bank_collar $bank] clocks inputs captures
  set input [$buffer findITerm A]
  set near {}
  foreach net $taps {
    lassign [driver_location $net] tap_x tap_y
    lappend near [list $net [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
  }
  set best {}
  foreach entry [lsort -real -index 1 $near] {
    lassign $entry net distance
    if {$distance > $reach && [lindex $best 2] >= $guard} {
      break
    }
    foreach master $bank_buffers {
      $buffer swapMaster $master
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      estimate_parasitics -placement
      set slack [bank_hold $clocks $inputs $captures]
      if {$best eq {} || $slack > [lindex $best 2]} {
        set best [list $net $master $slack $distance]
      }
    }
  }
  lassign $best net master slack distance
  $buffer swapMaster $master
  $input disconnect
  $input connect $net
  $buffer setDoNotTouch 1
  puts [format "bank clock %s: %s from %s, %.1f um away, worst hold into the bank and at its capture flops %.1f ps" \
    [$bank getName] [$master getName] [$net getName] [expr {double($distance) / $units}] $slack]
}
global_connect

# constraints against the built tree
# Port delays count from the mean clock arrival, so the constraints are read again now that the
# tree exists. The functional constraints hold scan off, which would leave the shift paths without
# hold repair, so the flow times them with scan free.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_def $::env(RESULTS_DIR)/4_cts.def
