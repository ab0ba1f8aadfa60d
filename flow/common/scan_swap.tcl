# Replace each plain flop by the scan flop of the same drive and threshold voltage. SDFHx1 to x3
# give the QN of DFFHQNx1 to x3 with D muxed against SI, so the logic keeps its polarity and the
# chains invert. SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan flop for $master"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  $flop setOrient $orientation
  $flop setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap i [$block getInsts] {[$i getMaster] getName}] {^DFF}]]
puts "scan swap: $swapped flops replaced, $left plain flops left"
if {$left > 0} {
  error "plain flops without a scan twin remain"
}
