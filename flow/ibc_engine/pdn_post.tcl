set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# vias at the bank pin edges
# The fakeram supply bars start 48 nm inside the pin edge, on the rows of the signal pins. Where an
# M5 strap crosses a bar that close, its via's M4 cap comes within 40 nm of the routed wire that
# ends on the neighbouring pin (M4.S.2), so every M4 via within reach of the pin edge is taken
# out. The other straps over the bank still feed each bar.
set reach [expr {round(0.3 * $units)}]
set removed 0
foreach bank [$block getInsts] {
  if {![$bank isBlock]} {
    continue
  }
  set box [$bank getBBox]
  set pin_x {}
  foreach term [$bank getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [lindex [$term getAvgXY] 1]
    }
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set edge [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > $middle ? [$box xMax] : [$box xMin]}]

  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        if {[$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} {
          continue
        }
        if {[$shape xMax] < $edge - $reach || [$shape xMin] > $edge + $reach} {
          continue
        }
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
}
puts "bank pin edges: $removed M4 vias removed"

source [file dirname [info script]]/../common/write_floorplan_def.tcl
