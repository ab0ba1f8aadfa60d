# A hold or port buffer that repair leaves outside the fence of all its loads joins that fence if it
# stands within 30 um of it, and a chain joins from its end, one pass for each cell. Repeaters of long
# nets stay free: followed back from a fenced load, whole chains joined the fence at their end, and
# legalizing moved cells up to 862 um.
proc distance {inst region} {
  lassign [$inst getLocation] x y
  set box [lindex [$region getBoundaries] 0]
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {max($dx, $dy)}]
}

proc join_repair_fences {} {
  set block [ord::get_db_block]
  set reach [expr {30 * [$block getDbUnitsPerMicron]}]
  set joined 0
  for {set pass 0} {$pass < 12} {incr pass} {
    set found 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]
          || ![regexp {^(hold|input|output)|_port$} [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set regions {}
      foreach term [[$output getNet] getITerms] {
        if {[$term getInst] ne $inst} {
          lappend regions [[$term getInst] getRegion]
        }
      }
      if {[llength [[$output getNet] getBTerms]] > 0} {
        lappend regions NULL
      }
      set regions [lsort -unique $regions]
      if {[llength $regions] == 1 && $regions ne "NULL" && [distance $inst $regions] < $reach} {
        $regions addInst $inst
        incr found
      }
    }
    incr joined $found
    if {$found == 0} {
      break
    }
  }
  puts "repair buffers joined to the fence of their loads: $joined"
}
