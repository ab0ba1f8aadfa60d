# Reset, enable, scan enable and MBIST control nets reach loads in several fences along the
# column. Routed as one tree, such a net runs round the engines through every channel that it
# serves, and repair strings its buffers along that way, so that a load beside the driver can
# sit at the end of a chain that has visited the north. Each fence's loads therefore get a buffer
# of their own in that fence, before global placement, and the driver sees only these buffers and
# its free loads.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set fanout_floor 16

set split 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $fanout_floor} {
    continue
  }
  set loads [lmap term [$net getITerms] {expr {[$term getIoType] eq "INPUT" ? $term : [continue]}}]
  if {[llength $loads] < $fanout_floor} {
    continue
  }
  # clock nets are left to the tree
  if {[lsearch -regexp [lmap term $loads {[$term getMTerm] getName}] {^(CLK|clk)$}] >= 0} {
    continue
  }
  set groups [dict create]
  foreach term $loads {
    set region [[$term getInst] getRegion]
    if {$region ne "NULL"} {
      dict lappend groups $region $term
    }
  }
  if {[dict size $groups] < 2} {
    continue
  }
  set index 0
  dict for {region terms} $groups {
    if {[llength $terms] < 2} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set name "[regsub -all {[^A-Za-z0-9]+} [$net getName] _]_[$region getName]"
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $region addInst $buffer
    set branch [odb::dbNet_create $block $name]
    foreach term $terms {
      $term disconnect
      $term connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    incr index
  }
  if {$index > 0} {
    incr split
  }
}
global_connect
puts "region trees: $split nets split by fence"
