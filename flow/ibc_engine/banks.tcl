set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]
set core [$block getCoreArea]
set fill 0.5

set banks {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend banks $inst
  }
}

proc is_flop {inst} {
  return [regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# keep-outs
# The rows already stop at the halo, but global placement spreads cells over row gaps, so each
# bank gets a hard blockage of its keep-out as well.
foreach bank $banks {
  set box [$bank getBBox]
  set x1 [expr {max([$box xMin] - $halo_x, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $halo_y, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $halo_x, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $halo_y, [$core yMax])}]
  create_blockage -region [lmap v [list $x1 $y1 $x2 $y2] {expr {double($v) / $units}}]
}

# collar cells by connection
# Every input pin is driven by its collar gate, whose functional input comes straight from the
# collar flop, and every read data pin feeds its capture flop alone. Repair must put nothing on
# these nets, so they are marked dont_touch.
set collars {}
foreach bank $banks {
  set members {}
  set pin_x {}
  foreach term [$bank getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [[$term getMTerm] getSigType] ne "SIGNAL" || [$term isClocked]} {
      continue
    }
    lappend pin_x [lindex [$term getAvgXY] 1]
    if {[$term isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [is_flop [$load getInst]]} {
          lappend members [$load getInst]
        }
      }
      $net setDoNotTouch 1
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set gate [$driver getInst]
    lappend members $gate
    $net setDoNotTouch 1
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      # only the functional register feeds its collar gate alone; the MBIST value and select
      # nets fan out over every bank and stay free for repair
      set source [driver_of [$input getNet]]
      set loads [llength [lmap term [[$input getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
      if {$source ne "NULL" && [is_flop [$source getInst]] && $loads == 1} {
        lappend members [$source getInst]
        [$input getNet] setDoNotTouch 1
      }
    }
  }
  set members [lsort -unique $members]
  set area 0.0
  foreach member $members {
    set master [$member getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  dict set collars [$bank getName] [list $members $area [tcl::mathop::+ {*}$pin_x] [llength $pin_x]]
}

# collar fences
# Each bank's collar and capture flops go into a strip along its pin edge, past the keep-out, as
# deep as the macro and wide enough for half density. Where the channel is narrower, as between the
# current-block macros and the averaged banks, the strip runs on beyond the bank, away from the
# middle of the engine where stacked banks meet.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach bank $banks {
  lassign [dict get $collars [$bank getName]] members area pin_sum pin_count
  set box [$bank getBBox]
  set east [expr {$pin_sum / $pin_count > ([$box xMin] + [$box xMax]) / 2}]
  set y1 [$box yMin]
  set y2 [$box yMax]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set width [expr {int(ceil($area / $fill / ($y2 - $y1) / $step)) * $step}]

  # free room in front of the pins, up to the next keep-out
  if {$east} {
    set start [expr {[$box xMax] + $halo_x}]
    set room [expr {[$core xMax] - $start}]
  } else {
    set start [expr {[$box xMin] - $halo_x}]
    set room [expr {$start - [$core xMin]}]
  }
  foreach other $banks {
    set face [$other getBBox]
    if {$other eq $bank || [$face yMax] + $halo_y <= $y1 || [$face yMin] - $halo_y >= $y2} {
      continue
    }
    if {$east && [$face xMin] >= [$box xMax]} {
      set room [expr {min($room, [$face xMin] - $halo_x - $start)}]
    } elseif {!$east && [$face xMax] <= [$box xMin]} {
      set room [expr {min($room, $start - [$face xMax] - $halo_x)}]
    }
  }
  if {$width > $room} {
    set width [expr {($room / $step) * $step}]
    set height [expr {int(ceil($area / $fill / $width))}]
    if {($y1 + $y2) / 2 < $middle} {
      set y1 [expr {max($y2 - $height, [$core yMin])}]
    } else {
      set y2 [expr {min($y1 + $height, [$core yMax])}]
    }
  }
  set x1 [expr {$east ? $start : $start - $width}]
  set x2 [expr {$east ? $start + $width : $start}]

  set name "collar_[regsub -all {[^A-Za-z0-9]+} [$bank getName] _]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    $group addInst $member
  }
  puts [format "collar fence %s: %d cells, %.1f um2 in %.2f x %.2f um" [$bank getName] [llength $members] \
    [expr {$area / $units / $units}] [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
}
