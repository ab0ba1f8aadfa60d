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

proc drop_if_unused {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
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

# Join the last flop to the output port, in place of the constant that synthesis left there. Synthesis
# may have tied all scan outputs to one net, so the port first gets a net of its own.
proc chain_tail {chain port net last} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  if {[llength [$port_net getBTerms]] > 1} {
    $bterm disconnect
    set shared $port_net
    set port_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
    $bterm connect $port_net
    if {[llength [$shared getBTerms]] == 0} {
      foreach term [$shared getITerms] {
        set inst [$term getInst]
        $term disconnect
        drop_if_unused $inst
      }
      odb::dbNet_destroy $shared
    }
  }

  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [string match BUF* [master_of [$driver getInst]]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    if {$old ne "NULL"} {
      set tie [driver_of $old]
      if {$tie ne "NULL" && [string match TIE* [master_of [$tie getInst]]]} {
        $tie disconnect
        drop_if_unused [$tie getInst]
      }
    }
    $input connect $net
    return
  }
  if {$driver ne "NULL"} {
    if {![string match TIE* [master_of [$driver getInst]]]} {
      error "$port is driven by [[$driver getInst] getName], not by a constant"
    }
    $driver disconnect
    drop_if_unused [$driver getInst]
  }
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
    set net [output_net $inst QN]
  }
  chain_tail $chain "scan_out\[$chain\]" $net [lindex $order end 2]
  puts "scan chain $chain: [llength $order] flops"
}

# supply pins of the new buffers
global_connect
