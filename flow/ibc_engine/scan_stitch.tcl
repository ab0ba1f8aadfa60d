# Chain k takes the k-th quarter of the flops from west to east and runs up and down the columns
# of that quarter in turn, so that it starts and ends at the south edge beside its scan pair.
set block [ord::get_db_block]
set chain_count 4
set column_count 8

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set block [ord::get_db_block]
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# A collar flop's output net is dont_touch, so that repair leaves the collar alone. The chain leaves
# such a flop through a buffer of its own, whose input joins the net with the mark lifted for a
# moment, so that hold repair on the shift path has a net it may work on.
proc scan_output {inst} {
  set net [output_net $inst QN]
  if {![$net isDoNotTouch]} {
    return $net
  }
  set block [ord::get_db_block]
  # cell and net take different names, since a netlist reader refuses a cell named like a wire
  set name "scan_out_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${name}_buffer"]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 0
  [$buffer findITerm A] connect $net
  $net setDoNotTouch 1
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $output
  return $output
}

# net that feeds the first flop, past an input buffer on the port
proc chain_head {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [master_of [[lindex $loads 0] getInst]]]} {
    return [output_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

# Drop a constant driver whose net is left without loads, and the tie behind a dropped buffer.
proc drop_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [master_of $inst]
  if {![string match TIE* $master] && ![string match BUF* $master]} {
    return
  }
  set upstream [expr {[string match BUF* $master] ? [[$inst findITerm A] getNet] : "NULL"}]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$upstream ne "NULL"} {
    drop_dead_driver $upstream
  }
}

# Synthesis ties the scan outputs low, and the net on a port may also feed registers that load a
# constant. Each port therefore gets a new net of its own, driven through a buffer by the last flop.
proc chain_tail {chain port net last} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    # a net that keeps the port's name would be joined to the port again when the DEF is read
    if {[$old getName] eq $port} {
      $old rename "scan_chain_${chain}_constant"
    }
    drop_dead_driver $old
  }

  set port_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_chain_${chain}_buffer"]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [master_of $inst]]} {
    lappend flops [concat [center_of $inst] [list $inst]]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  error "scan stitch found $total scan flops"
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set quarter [lrange $flops $first $last]

  set order {}
  set size [llength $quarter]
  for {set column 0} {$column < $column_count} {incr column} {
    set slice [lrange $quarter [expr {$column * $size / $column_count}] [expr {($column + 1) * $size / $column_count - 1}]]
    if {$column % 2 == 0} {
      lappend order {*}[lsort -integer -index 1 $slice]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $slice]
    }
  }

  set net [chain_head "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [scan_output $inst]
  }
  chain_tail $chain "scan_out\[$chain\]" $net [lindex $order end 2]
  puts "scan chain $chain: [llength $order] flops"
}

# supply pins of the new buffers
global_connect
