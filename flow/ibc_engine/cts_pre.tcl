# The tree builder would give the banks a macro tree of their own, balanced to the registers. Their
# clock pins are taken off the clock net here and joined to an early tap of the register tree
# after it is built, so that each bank is clocked ahead of its collar flops. Hold into the banks is
# then met without cells between collar and bank.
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
