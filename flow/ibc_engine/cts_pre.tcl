# The tree builder would put the banks on a macro tree of its own, balanced to the registers.
# Their clock pins are taken off the clock net here and joined to an earlier point of the
# register tree once it is built, so that each bank is clocked ahead of its collar flops.
set ::bank_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isClocked] && [$term getNet] ne "NULL"} {
      lappend ::bank_clocks [list $inst [[$term getMTerm] getName] [$term getNet]]
      $term disconnect
    }
  }
}
puts "bank clocks: [llength $::bank_clocks] pins taken off the clock net"
