# Timing repair after the tree frees the HB delay cells, and left alone it turned 1,640 port buffers
# into HB1 cells, which then carried hold delay on every port path. Port buffers keep their buffer
# cell, and hold padding goes behind them.
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach term [$net getITerms] {
    if {[regexp {^(input|output)\d+$} [[$term getInst] getName]]} {
      [$term getInst] setDoNotTouch 1
    }
  }
}
