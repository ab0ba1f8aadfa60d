set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the placement's model of the engines' clocks gives way to the tree
unset_clock_latency -clock clk [get_pins u_eng*/clk]

# Clock spine in the west channel, from the clk pin at the west middle to the eight engine clk
# pins. It splits in two at every level, each branch at the middle of the engine pins that it
# serves, so every engine is reached through the same cells and the same length of wire. Branches
# get repeaters at least every 130 um, and mirror branches the same number.
set ::spine_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set ::spine_reach [expr {130 * $units}]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

set engines {}
set sinks {}
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {[[$inst getMaster] getName] eq "ibc_engine"} {
    lassign [$term getAvgXY] found x y
    lappend engines [list $y $inst]
  } elseif {[$term getIoType] eq "INPUT"} {
    lappend sinks $term
  }
}
set engines [lsort -integer -index 0 $engines]
set ::spine_x [expr {([[$block getCoreArea] xMin] + [[[lindex $engines 0 1] getBBox] xMin]) / 2}]

proc spine_buffer {name y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::spine_master $name]
  $buffer setLocation $::spine_x [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

proc middle_of {engines} {
  return [expr {[tcl::mathop::+ {*}[lmap entry $engines {lindex $entry 0}]] / double([llength $engines])}]
}

# one level: repeaters at even steps, a buffer at the middle of the pins served, then each half on
# its own branch
proc spine_branch {name engines from_y input} {
  set y [middle_of $engines]
  set steps [expr {int(ceil(abs($y - $from_y) / double($::spine_reach)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set input [spine_buffer "${name}_repeater_$step" [expr {$from_y + ($y - $from_y) * $step / $steps}] $input]
  }
  set output [spine_buffer $name $y $input]
  if {[llength $engines] == 1} {
    dict set ::spine_leaves $output [lindex $engines 0 0]
    return
  }
  set half [expr {[llength $engines] / 2}]
  spine_branch "${name}_0" [lrange $engines 0 [expr {$half - 1}]] $y $output
  spine_branch "${name}_1" [lrange $engines $half end] $y $output
}

# engine pins leave the port net for the spine
foreach entry $engines {
  set term [[lindex $entry 1] findITerm clk]
  $term disconnect
}
set ::spine_leaves [dict create]
spine_branch clk_spine $engines [middle_of $engines] $clock_net
foreach entry $engines {
  lassign $entry y engine
  dict for {net leaf_y} $::spine_leaves {
    if {$leaf_y == $y} {
      [$engine findITerm clk] connect $net
    }
  }
}

# Each engine row's registers hang on a tree of their own, fed from the spine leaf of that row, so
# that the stations, the channel stages and the engine that they serve share every cell above the
# row's root. A register belongs to the row whose engine centre lies nearest in y, which puts the
# MBIST controller on the south row. The AXI block in the north channel gets a tree of its own from
# the north leaf, since it would stretch that row's tree over the whole channel.
set north_edge [[[lindex $engines end 1] getBBox] yMax]
set row_sinks [dict create]
foreach term $sinks {
  lassign [$term getAvgXY] found x y
  if {$y > $north_edge} {
    dict lappend row_sinks north $term
    continue
  }
  set index 0
  set best -1
  foreach entry $engines {
    set gap [expr {abs([lindex $entry 0] - $y)}]
    if {$best < 0 || $gap < $best} {
      set best $gap
      set row $index
    }
    incr index
  }
  dict lappend row_sinks $row $term
}

set row_nets {}
dict for {row terms} $row_sinks {
  set entry [lindex $engines [expr {$row eq "north" ? [llength $engines] - 1 : $row}]]
  lassign $entry y engine
  set leaf [[$engine findITerm clk] getNet]
  set root [odb::dbInst_create $block $::spine_master clk_row_$row]
  $root setLocation $::spine_x [expr {int($y)}]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $leaf
  set row_net [odb::dbNet_create $block clk_row_${row}_out]
  $row_net setSigType CLOCK
  [$root findITerm Y] connect $row_net
  foreach term $terms {
    $term disconnect
    $term connect $row_net
  }
  lappend row_nets clk_row_${row}_out
  puts "row $row: [llength $terms] registers"
}
global_connect
puts "clock spine: [dict size $::spine_leaves] engine leaves, [llength $sinks] registers on [llength $row_nets] row trees"

set axi_net [[$block findBTerm s_axi_aclk] getNet]
set ::env(CTS_ARGS) [list -clk_nets [concat $row_nets [list [$axi_net getName]]]]
