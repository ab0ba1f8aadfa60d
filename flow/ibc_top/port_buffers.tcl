set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

# A port buffer joins the fence of the logic on its inner net. Left free, the placer kept the west
# and east port buffers out of the station fences, which fill the channel beside each engine, and put
# them in the gaps between engines or across the column, so that every port net ran the length of the
# channel twice and repair strung buffers along it.
set block [ord::get_db_block]
set joined 0
set free 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach term [$net getITerms] {
    set buffer [$term getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getRegion] ne "NULL"} {
      continue
    }
    set inner_pin [expr {[$port getIoType] eq "INPUT" ? "Y" : "A"}]
    set inner [[$buffer findITerm $inner_pin] getNet]
    if {$inner eq "NULL"} {
      continue
    }
    set regions {}
    foreach other [$inner getITerms] {
      if {[$other getInst] ne $buffer} {
        lappend regions [[$other getInst] getRegion]
      }
    }
    set regions [lsort -unique $regions]
    if {[llength $regions] == 1 && $regions ne "NULL"} {
      $regions addInst $buffer
      incr joined
    } else {
      incr free
    }
  }
}
puts "port buffers in their logic's fence: $joined, free: $free"
