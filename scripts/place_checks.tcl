foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(SDC)

# constraints
check_setup -verbose

set block [ord::get_db_block]
set faults 0

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED COVER}} {
    puts "illegal macro $name: placement status $status, not fixed by the floorplan"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "illegal macro $name: outside the core area"
    incr faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "illegal macro $name: origin ($x, $y) off the manufacturing grid"
    incr faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "illegal macro [[lindex $macros $i] getName]: overlaps [[lindex $macros $j] getName]"
      incr faults
    }
  }
}
puts "macros checked: [llength $macros]"

# supply pins
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr faults
    }
  }
}
foreach net $supplies {
  if {[catch {check_power_grid -floorplanning -net [$net getName]}]} {
    puts "supply grid [$net getName] is not connected"
    incr faults
  }
}
if {[llength $supplies] == 0} {
  puts "unconnected supply: the design has no supply net"
  incr faults
}
puts "supply nets checked: [llength $supplies]"

# timing with placement parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

puts "placement checks done: $faults faults"
exit [expr {$faults > 0}]
