set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the placement's model of the engines' clocks gives way to the tree
unset_clock_latency -clock clk [get_pins u_eng*/clk]

# Clock spine in the west channel, from the clk pin at the west middle to the eight engine clk
# pins. It splits in two at every level, each branch at the middle of the engine pins that it
# serves, so every engine is reached through the same cells and the same length of wire. Branches
# get repeaters at least every 130 um, and mirror branches the same number. The top's registers
# hang on a tree of their own from the same pin, and the side that comes out early, the spine or
# that tree, is delayed at its root once both are built.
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

# the top's registers and lockup latches on a root of their own beside the pin
set root [odb::dbInst_create $block $::spine_master clk_registers]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
$root setLocation $::spine_x [$pin_box yMin]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
set register_net [odb::dbNet_create $block clk_registers_out]
$register_net setSigType CLOCK
[$root findITerm Y] connect $register_net
foreach term $sinks {
  $term disconnect
  $term connect $register_net
}
global_connect
puts "clock spine: [dict size $::spine_leaves] engine leaves, [llength $sinks] registers on their own root"

set axi_net [[$block findBTerm s_axi_aclk] getNet]
set ::env(CTS_ARGS) [list -clk_nets [list clk_registers_out [$axi_net getName]]]
