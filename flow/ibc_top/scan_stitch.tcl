# Top chain k runs from scan_in[k] through a top segment into chain k mod 4 of engine k/4 and on to
# scan_out[k]. The segment's first and last flops lie in the south channel beside the two ports,
# so that each port meets a register there. On its way up to its engine and back down, a chain
# passes one register beside every engine row below, so that no shift path spans more than one
# row. The rest of the segment is an arc of the ring of registers around its own engine: the
# registers nearest each engine are cut into four arcs by their angle about its centre.
set block [ord::get_db_block]
set ::lockup [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set ::units [$block getDbUnitsPerMicron]
set chain_count 32
set engine_chains 4

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# fence whose box holds a point, so that a new cell may be legalized there
proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# lockup latch, transparent while the clock is low, in the fence beside the given point
proc add_lockup {name location input clock_net} {
  set latch [odb::dbInst_create [ord::get_db_block] $::lockup $name]
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  set region [region_at {*}$location]
  if {$region ne "NULL"} {
    $region addInst $latch
  }
  [$latch findITerm D] connect $input
  [$latch findITerm CLK] connect $clock_net
  return [output_net $latch Q]
}

# Net that feeds the first register, past an input buffer on the port. The buffer was placed for
# the engine pin that the port fed before stitching, so it moves back beside its port.
proc chain_head {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    lassign [port_location $port] x y
    $buffer setLocation $x [expr {$y + $::units}]
    return [output_net $buffer Y]
  }
  return $net
}

# A buffer left without loads goes, and so does the buffer or net that fed it.
proc drop_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  if {![string match BUF* [[$driver getMaster] getName]]} {
    return
  }
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$upstream ne "NULL"} {
    drop_dead_driver $upstream
  }
}

# the engine pins of scan are wired straight to the ports by synthesis: take them off
proc free_engine_pin {engine pin} {
  set term [$engine findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  return $term
}

# registers and engines
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set engines [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "ibc_engine" ? $inst : [continue]}
}]]
set engines [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $engines]
set south_edge [[lindex $engines 0] getBBox]
set south_limit [$south_edge yMin]

# first and last flops beside the ports
set ::used [dict create]
proc nearest_free {location candidates} {
  set best ""
  set best_distance 0
  foreach inst $candidates {
    if {[dict exists $::used $inst]} {
      continue
    }
    set d [distance $location [center_of $inst]]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "scan stitch: no free register in the south channel"
  }
  dict set ::used $best 1
  return $best
}
set south [lmap inst $flops {expr {[lindex [center_of $inst] 1] < $south_limit ? $inst : [continue]}}]
for {set k 0} {$k < $chain_count} {incr k} {
  set head($k) [nearest_free [port_location "scan_in\[$k\]"] $south]
  set tail($k) [nearest_free [port_location "scan_out\[$k\]"] $south]
}

# the row of each remaining register, by the nearest engine centre
proc nearest_row {y} {
  set best 0
  set best_distance -1
  set row 0
  foreach engine $::engine_rows {
    set d [expr {abs($y - [lindex [center_of $engine] 1])}]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $row
      set best_distance $d
    }
    incr row
  }
  return $best
}
set ::engine_rows $engines
foreach inst $flops {
  if {![dict exists $::used $inst]} {
    lappend row_flops([nearest_row [lindex [center_of $inst] 1]]) $inst
  }
}

# one register of every lower row on the way up, below the engine's scan input, and on the way
# down, below its scan output
for {set k 0} {$k < $chain_count} {incr k} {
  set row [expr {$k / $engine_chains}]
  set engine [lindex $engines $row]
  set j [expr {$k % $engine_chains}]
  set up_x [lindex [pin_location $engine "scan_in\[$j\]"] 0]
  set down_x [lindex [pin_location $engine "scan_out\[$j\]"] 0]
  set up($k) {}
  set down($k) {}
  for {set lower 0} {$lower < $row} {incr lower} {
    set y [lindex [center_of [lindex $engines $lower]] 1]
    lappend up($k) [nearest_free [list $up_x $y] $row_flops($lower)]
    set down($k) [linsert $down($k) 0 [nearest_free [list $down_x $y] $row_flops($lower)]]
  }
}

# the other registers by their nearest engine and their angle about its centre
set pi [expr {acos(-1)}]
foreach inst $flops {
  if {[dict exists $::used $inst]} {
    continue
  }
  lassign [center_of $inst] x y
  set best [nearest_row $y]
  set box [[lindex $engines $best] getBBox]
  lassign [center_of [lindex $engines $best]] cx cy
  # clockwise from the south middle, so that the first arc ends near scan_in[0] in the south west
  set angle [expr {atan2(($x - $cx) / double([$box getDX]), -($y - $cy) / double([$box getDY]))}]
  if {$angle < 0} {
    set angle [expr {$angle + 2 * $pi}]
  }
  lappend ring($best) [list $angle $inst]
}

for {set row 0} {$row < [llength $engines]} {incr row} {
  set members [lsort -real -index 0 $ring($row)]
  set size [llength $members]
  for {set j 0} {$j < $engine_chains} {incr j} {
    set k [expr {$row * $engine_chains + $j}]
    set arc($k) [lmap entry [lrange $members [expr {$j * $size / $engine_chains}] [expr {($j + 1) * $size / $engine_chains - 1}]] {lindex $entry 1}]
  }
}

# stitching
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set engine [lindex $engines [expr {$k / $engine_chains}]]
  set j [expr {$k % $engine_chains}]
  set order [concat [list $head($k)] $up($k) $arc($k)]

  set net [chain_head "scan_in\[$k\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst QN]
  }

  # into the engine, through a latch at its scan input
  set engine_in [free_engine_pin $engine "scan_in\[$j\]"]
  set clock_net [[[lindex $order end] findITerm CLK] getNet]
  lassign [pin_location $engine "scan_in\[$j\]"] x y
  set net [add_lockup "scan_lockup_in_$k" [list $x [expr {$y - $::units}]] $net $clock_net]
  $engine_in connect $net

  # out of the engine through a latch at its scan output, and down to the last flop
  set engine_out [free_engine_pin $engine "scan_out\[$j\]"]
  set net [new_net "scan_engine_out_$k"]
  $engine_out connect $net
  set clock_net [[$tail($k) findITerm CLK] getNet]
  lassign [pin_location $engine "scan_out\[$j\]"] x y
  set net [add_lockup "scan_lockup_out_$k" [list $x [expr {$y - $::units}]] $net $clock_net]
  foreach inst [concat $down($k) [list $tail($k)]] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst QN]
  }

  # last flop onto the port, which gets a net of its own
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    drop_dead_driver $old
  }
  set port_net [new_net "scan_chain_${k}_out"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_chain_${k}_buffer"]
  $buffer setLocation {*}[$tail($k) getLocation]
  $buffer setPlacementStatus PLACED
  [$tail($k) getRegion] addInst $buffer
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  set length [expr {[llength $order] + [llength $down($k)] + 1}]
  lappend lengths $length
  puts "scan chain $k: $length top flops, u_eng chain $j of [$engine getName]"
}
puts "scan stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] top flops"

# supply pins of the new cells
global_connect
