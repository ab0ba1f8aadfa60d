# Delay cells at the root of the scan_en trunk, behind a port buffer of their own. Timed in shift,
# the enable reached the MBIST registers beside the south pin and the pin of u_eng0 up to 36 ps
# early at FF, which one delay cell at each of 87 ends would have mended. The trunk feeds every
# scan register of both levels and has almost the whole shift period of setup to spare.
set scan_enable_port [$functional_block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "functional eco: no port scan_en"
}
set scan_enable_net [$scan_enable_port getNet]
set scan_enable_loads [$scan_enable_net getITerms]
if {[llength $scan_enable_loads] == 0} {
  error "functional eco: scan_en drives nothing"
}

set scan_enable_cells [list [list port $::env(ECO_SCAN_ENABLE_BUFFER)]]
for {set index 1} {$index <= $::env(ECO_SCAN_ENABLE_CELLS)} {incr index} {
  lappend scan_enable_cells [list delay$index $::env(ECO_SCAN_ENABLE_CELL)]
}
foreach entry $scan_enable_cells {
  lassign $entry suffix master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "functional eco: no master $master_name"
  }
  set cell [odb::dbInst_create $functional_block $master $::env(ECO_NAME)_scan_en_$suffix]
  set net [odb::dbNet_create $functional_block [$cell getName]_net]
  [$cell findITerm A] connect $scan_enable_net
  [$cell findITerm Y] connect $net
  functional_join $cell
  # repair, which sees no timing on scan_en in the functional mode, leaves the padding alone
  $cell setDoNotTouch 1
  lappend functional_added $cell
  dict set functional_touched [$scan_enable_net getName] 1
  dict set functional_touched [$net getName] 1
  set scan_enable_net $net
}
foreach term $scan_enable_loads {
  $term disconnect
  $term connect $scan_enable_net
}
puts "functional eco: a port buffer and $::env(ECO_SCAN_ENABLE_CELLS) delay cells on scan_en,\
  ahead of [llength $scan_enable_loads] loads"
