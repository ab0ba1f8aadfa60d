set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the placement's model of the engines' clocks gives way to the tree
unset_clock_latency -clock clk [get_pins u_eng*/clk]

# Trunk from the clk pin at the west middle to one tap for each engine row, in the west channel. It
# halves at every level at the middle of the rows that it serves, and branches longer than 130 um
# get evenly spaced repeaters, so every tap is reached through the same cells and the same length
# of wire, and rows k and 7-k mirror each other. Every branch point falls in a gap between two
# engines, the only free sites of the west channel beside the station fences, and each tap stands
# beside its branch point, 60 um from its engine's clk pin.
set ::trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set ::trunk_reach [expr {130 * $units}]
set ::trunk_nets {}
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
set ::trunk_x [expr {([[$block getCoreArea] xMin] + [[[lindex $engines 0 1] getBBox] xMin]) / 2}]

proc trunk_buffer {name y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  $buffer setLocation $::trunk_x [expr {int($y)}]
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

proc trunk_branch {name engines from_y input} {
  lappend ::trunk_nets [$input getName]
  set y [middle_of $engines]
  set steps [expr {int(ceil(abs($y - $from_y) / double($::trunk_reach)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set input [trunk_buffer "${name}_repeater_$step" [expr {$from_y + ($y - $from_y) * $step / $steps}] $input]
    lappend ::trunk_nets [$input getName]
  }
  if {[llength $engines] == 1} {
    set engine [lindex $engines 0 1]
    regsub {^u_eng} [$engine getName] {} row
    dict set ::taps $row [trunk_buffer clk_tap_$row $from_y $input]
    dict set ::tap_inputs $row $input
    dict set ::tap_y $row [expr {int($from_y)}]
    return
  }
  set output [trunk_buffer $name $y $input]
  set half [expr {[llength $engines] / 2}]
  trunk_branch "${name}_0" [lrange $engines 0 [expr {$half - 1}]] $y $output
  trunk_branch "${name}_1" [lrange $engines $half end] $y $output
}

foreach entry $engines {
  [[lindex $entry 1] findITerm clk] disconnect
}
set ::taps [dict create]
set ::tap_y [dict create]
set ::tap_inputs [dict create]
trunk_branch clk_trunk $engines [middle_of $engines] $clock_net

# Each tap drives its engine's clk pin and the root of its row's west stations. The east stations,
# the channel stages (with the MBIST controller in the south row) and, on the last row, the north
# channel have trees of their own, which hang on the branch above the tap, one trunk stage earlier,
# because their way across the engine or along a channel takes longer than the engine's own tree.
# The north channel is a group of its own, since a tree that also reached the last channel's stages
# came out 190 ps later than the rest of its row. A register belongs to the row whose engine centre
# lies nearest in y. The station roots stand beside the tap, and those of the channel and north
# groups amid their registers, fed from a buffer beside the tap, because trees that started at the
# tap and spread along a whole channel came out later than the engine's registers. The roots are
# delayed after the tree is built until their registers meet the engines' registers.
set rows [lmap entry $engines {lindex $entry 0}]
set west_edge [[[lindex $engines 0 1] getBBox] xMin]
set east_edge [[[lindex $engines 0 1] getBBox] xMax]
set north_edge [[[lindex $engines end 1] getBBox] yMax]
set groups [dict create]
foreach term $sinks {
  lassign [$term getAvgXY] found x y
  set best -1
  set index 0
  foreach centre $rows {
    set gap [expr {abs($centre - $y)}]
    if {$best < 0 || $gap < $best} {
      set best $gap
      set row $index
    }
    incr index
  }
  set side [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "channel")}]
  if {$y > $north_edge} {
    set side north
  }
  dict lappend groups "$row $side" $term
}

# A group's tree must slow down from FF to SS as the engine's own tree does, or no delay brings it
# to the engine's registers at every corner. The west station trees are short, and they take SLVT
# cells, as the engine's tree does: built from RVT cells, they stood 17 ps after the engines'
# registers at SS and 9 ps before them at FF. The other trees cross the engine or run along a
# channel, and their wire slows down less. They take RVT cells, which slow down more: built from
# SLVT cells, the east stations stood 15 ps before the engines' registers at SS and 13 ps after them
# at FF on the estimates, and row 3's channel stages 4 ps before at SS and 19 ps after at FF on
# extracted wires.
set masters {west BUFx16f_ASAP7_75t_SL east BUFx16f_ASAP7_75t_R channel BUFx16f_ASAP7_75t_R north BUFx16f_ASAP7_75t_R}
set root_nets {}
foreach entry $engines {
  lassign $entry y engine
  regsub {^u_eng} [$engine getName] {} row
  set tap [dict get $::taps $row]
  [$engine findITerm clk] connect $tap
  foreach side {west east channel north} {
    if {![dict exists $groups "$row $side"]} {
      continue
    }
    set terms [dict get $groups "$row $side"]
    if {$side in {west east}} {
      set location [list $::trunk_x [dict get $::tap_y $row]]
    } else {
      set xs [lmap term $terms {lindex [$term getAvgXY] 1}]
      set ys [lmap term $terms {lindex [$term getAvgXY] 2}]
      set location [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
    set master [[ord::get_db] findMaster [dict get $masters $side]]
    set root [odb::dbInst_create $block $master clk_row_${row}_$side]
    $root setLocation {*}$location
    $root setPlacementStatus PLACED
    if {$side eq "west"} {
      [$root findITerm A] connect $tap
    } elseif {$side eq "east"} {
      [$root findITerm A] connect [dict get $::tap_inputs $row]
    } else {
      # a feed beside the tap drives the long wire, so that every branch sees the same loads
      set feed [odb::dbInst_create $block $master clk_row_${row}_${side}_feed]
      $feed setLocation $::trunk_x [dict get $::tap_y $row]
      $feed setPlacementStatus PLACED
      [$feed findITerm A] connect [dict get $::tap_inputs $row]
      set feed_net [odb::dbNet_create $block clk_row_${row}_${side}_feed_net]
      $feed_net setSigType CLOCK
      [$feed findITerm Y] connect $feed_net
      [$root findITerm A] connect $feed_net
    }
    set net [odb::dbNet_create $block clk_row_${row}_${side}_out]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    foreach term $terms {
      $term disconnect
      $term connect $net
    }
    lappend root_nets [$net getName]
    puts "row $row $side: [llength $terms] registers"
  }
}
global_connect

# trunk at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $::trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "clock trunk: [llength $::trunk_nets] nets to [dict size $::taps] taps, [llength $sinks] registers"

# axi_clk in two groups
# The AXI registers in the north channel get a tree of their own. Built as one tree with the enable
# stages down the column, the builder split the column's whole height at its top levels, so that the
# north registers were clocked through the middle of the column and back, 75 ps after the core's
# mean. The enable stages, one in each channel, hang on a chain of repeaters from the port down the
# column instead, which the builder had made a tree of ten levels and 450 ps.
set axi_net [[$block findBTerm s_axi_aclk] getNet]
set north_terms {}
set column_terms {}
foreach term [$axi_net getITerms] {
  if {[$term getIoType] eq "INPUT"} {
    lassign [$term getAvgXY] found x y
    if {$y > $north_edge} {
      lappend north_terms $term
    } else {
      lappend column_terms [list $y $term]
    }
  }
}
set north_y [expr {($north_edge + [[$block getCoreArea] yMax]) / 2}]

proc axi_buffer {name master x y input terms} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach term $terms {
    $term disconnect
    $term connect $output
  }
  return $output
}

# The north tree waits for the core's mean behind hops of BUFx24 cells at the trunk's wire rule,
# which run east along the north channel and back, because a chain of small delay cells slows down
# more than the core's tree from FF to SS: 27 BUFx4f cells put the AXI registers 43 ps after the
# core at SS and 30 ps before it at FF. Wire and large cells in the same share as in the trunk keep
# the two together, and delay cells before the root make up the rest.
set port_box [[lindex [[$block findBTerm s_axi_aclk] getBPins] 0] getBBox]
set hop_reach [expr {120 * $units}]
set hop_input $axi_net
set hop_nets {}
for {set hop 0} {$hop <= 4} {incr hop} {
  set x [expr {[$port_box xMin] + ($hop % 2) * $hop_reach}]
  set hop_input [axi_buffer axi_hop_$hop BUFx24_ASAP7_75t_R $x $north_y $hop_input {}]
  lappend hop_nets [$hop_input getName]
}
set xs [lmap term $north_terms {lindex [$term getAvgXY] 1}]
set axi_north [axi_buffer axi_root_north BUFx16f_ASAP7_75t_SL [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $north_y $hop_input $north_terms]
set chain [axi_buffer axi_column_root BUFx24_ASAP7_75t_R [$port_box xMin] $north_y $axi_net {}]
set chain_nets [list [$chain getName]]
set step 0
foreach entry [lsort -real -decreasing -index 0 $column_terms] {
  lassign $entry y term
  lassign [$term getAvgXY] found x
  set chain [axi_buffer axi_column_[incr step] BUFx24_ASAP7_75t_R $x $y $chain [list $term]]
  lappend chain_nets [$chain getName]
}
puts "axi_clk: [llength $north_terms] registers in the north, [llength $column_terms] on the column chain"
global_connect

# The chain's hops of 121 um took up to 110 ps at FF on single-width wire, so they and the north
# hops take the trunk's rule.
foreach name [concat $chain_nets $hop_nets] {
  assign_ndr -ndr clock_trunk -net $name
}

# The RVT trees are built here and the others in the flow's own call. The builder would delay the
# AXI tree to wait for the core's; the clock tree step balances the two itself, on the means that
# the port budgets use.
set rvt_nets [lsearch -all -inline -not $root_nets *_west_out]
clock_tree_synthesis -no_tree_balance -clk_nets $rvt_nets \
  -buf_list {BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set ::env(CTS_ARGS) [list -no_tree_balance -clk_nets [concat [lsearch -all -inline $root_nets *_west_out] [list [$axi_north getName]]] \
  -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}]
