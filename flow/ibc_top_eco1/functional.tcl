set functional_block [ord::get_db_block]
if {$::env(ECO_REGION) eq ""} {
  # without a region the new cells take free sites beside their neighbours, anywhere on the die
  set functional_region NULL
  set functional_box [$functional_block getDieArea]
} else {
  set functional_region [$functional_block findRegion $::env(ECO_REGION)]
  if {$functional_region eq "NULL"} {
    error "functional eco: no region $::env(ECO_REGION)"
  }
  set functional_box [lindex [$functional_region getBoundaries] 0]
}

proc functional_join {inst} {
  upvar 1 functional_region region
  if {$region ne "NULL"} {
    $region addInst $inst
  }
}

# Names of the netlist keep their brackets; the database escapes those of flattened instances.
proc functional_find {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} {
    error "functional eco: no [string tolower $kind] $name"
  }
  return $object
}

proc functional_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# area of filler and decap cells in the region, in um2, as a measure of its free sites
proc functional_free_area {box} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]] && [functional_inside $inst $box]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $units / $units}]
    }
  }
  return [format %.1f $area]
}

proc functional_inside {inst box} {
  lassign [$inst getLocation] x y
  expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
set functional_start [dict create]
foreach inst [$functional_block getInsts] {
  dict set functional_start [$inst getName] 1
}

# netlist edits
set functional_added {}
set functional_flops {}
set functional_touched [dict create]
set functional_candidates {}
set functional_reconnected 0
set functional_chains [dict create]
set functional_clock_groups [dict create]
set functional_changed_ends {}
set channel [open $::env(ECO_EDITS)]
set functional_edits [split [string trim [read $channel]] \n]
close $channel
foreach edit $functional_edits {
  set kind [lindex $edit 0]
  switch $kind {
    net {
      odb::dbNet_create $functional_block [lindex $edit 1]
    }
    cell {
      lassign $edit kind name master_name
      # new registers take their scan twin at once, as the flow's scan swap does
      regsub {^DFFHQNx([123])_} $master_name {SDFHx\1_} master_name
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "functional eco: no master $master_name"
      }
      set inst [odb::dbInst_create $functional_block $master [string map {[ \\[ ] \\]} $name]]
      functional_join $inst
      lappend functional_added $inst
      if {[regexp {^SDF} $master_name]} {
        lappend functional_flops $inst
      }
    }
    connect {
      lassign $edit kind name pin net_name
      set inst [functional_find Inst $name]
      set term [$inst findITerm $pin]
      set net [functional_find Net $net_name]
      if {[$term getNet] ne "NULL"} {
        dict set functional_touched [[$term getNet] getName] 1
        $term disconnect
        incr functional_reconnected
        lappend functional_changed_ends [list $inst $pin]
      }
      $term connect $net
      dict set functional_touched [$net getName] 1
    }
    clock {
      # the clock leaf of the nearest fan-in register inside the region
      set inst [functional_find Inst [lindex $edit 1]]
      set references [lmap name [lrange $edit 3 end] {functional_find Inst $name}]
      set inside [lmap reference $references {
        expr {[functional_inside $reference $functional_box] ? $reference : [continue]}
      }]
      set reference [lindex [expr {[llength $inside] ? $inside : $references}] 0]
      dict lappend functional_clock_groups [[[$reference findITerm CLK] getNet] getName] [list $inst [lindex $edit 2]]
    }
    candidate {
      lappend functional_candidates [lindex $edit 1]
    }
    chain {
      dict set functional_chains [lindex $edit 1] [lrange $edit 2 end]
    }
    default {
      error "functional eco: unknown edit $edit"
    }
  }
}

# edits that this ECO writes as a script of its own
if {[info exists ::env(ECO_EDITS_TCL)] && $::env(ECO_EDITS_TCL) ne ""} {
  source $::env(ECO_EDITS_TCL)
}

# dead gates of the old cones
set functional_removed {}
for {set pass 0} {1} {incr pass} {
  set found 0
  foreach name $functional_candidates {
    set inst [$functional_block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set live 0
    foreach term [$inst getITerms] {
      if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL" && [functional_loads [$term getNet]] > 0} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        dict set functional_touched [[$term getNet] getName] 1
      }
    }
    lappend functional_removed "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    incr found
  }
  if {$found == 0} {
    break
  }
}
set functional_nets_removed 0
foreach name [dict keys $functional_touched] {
  set net [$functional_block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset functional_touched $name
    incr functional_nets_removed
  }
}
global_connect
puts "functional eco: [llength $functional_added] cells added ([llength $functional_flops] registers),\
  [llength $functional_removed] removed, $functional_reconnected pins reconnected, $functional_nets_removed nets removed"
set channel [open [file join $::env(OBJECTS_DIR) $::env(ECO_NAME)_removed.txt] w]
puts $channel [join $functional_removed \n]
close $channel

# new cells beside their placed neighbours, inside the region
set functional_placed [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $functional_added {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM} || [dict exists $functional_placed [$neighbour getName]]} {
          if {[functional_inside $neighbour $functional_box] || [dict exists $functional_placed [$neighbour getName]]} {
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set x [expr {min(max($x, [$functional_box xMin]), [$functional_box xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$functional_box yMin]), [$functional_box yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    dict set functional_placed [$inst getName] 1
  }
}
foreach inst $functional_added {
  if {![dict exists $functional_placed [$inst getName]]} {
    $inst setLocation [expr {([$functional_box xMin] + [$functional_box xMax]) / 2}] [$functional_box yMin]
  }
  $inst setPlacementStatus PLACED
}

# Clock. Each group of new registers gets a leaf buffer of its own, a copy of the leaf buffer of
# the fan-in register that chose it, and the copies of one parent net hang on one new branch
# buffer there. Loading the existing leaves slowed them by up to 90 ps at the first try, and eight
# copies on the parent net raised the slew at its other leaves' registers from 55.9 to 60.5 ps at
# TT, over the 60 ps limit.
set functional_clock_buffers 0
set functional_branches [dict create]
set functional_clock_chunks {}
dict for {leaf members} $functional_clock_groups {
  # registers in the order of their bit, so that each leaf takes whole words
  set members [lsort -dictionary -index 2 [lmap member $members {list {*}$member [[lindex $member 0] getName]}]]
  for {set first 0} {$first < [llength $members]} {incr first $::env(ECO_CLOCK_FANOUT)} {
    lappend functional_clock_chunks $leaf [lrange $members $first [expr {$first + $::env(ECO_CLOCK_FANOUT) - 1}]]
  }
}
foreach {leaf members} $functional_clock_chunks {
  set leaf_net [functional_find Net $leaf]
  set driver ""
  foreach term [$leaf_net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|CKBUF|CKINV|INV)} [[$driver getMaster] getName]]} {
    error "functional eco: the leaf $leaf has no buffer to copy"
  }
  set parent [[$driver findITerm A] getNet]
  if {![dict exists $functional_branches [$parent getName]]} {
    set branch [odb::dbInst_create $functional_block [$driver getMaster] $::env(ECO_NAME)_clkbranch[expr {[dict size $functional_branches] + 1}]]
    set branch_net [odb::dbNet_create $functional_block [$branch getName]_net]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $parent
    [$branch findITerm Y] connect $branch_net
    functional_join $branch
    dict set functional_branches [$parent getName] [list $branch $branch_net {}]
    lappend functional_added $branch
    dict set functional_touched [$parent getName] 1
    dict set functional_touched [$branch_net getName] 1
  }
  lassign [dict get $functional_branches [$parent getName]] branch input
  set name $::env(ECO_NAME)_clkbuf[incr functional_clock_buffers]
  set buffer [odb::dbInst_create $functional_block [$driver getMaster] $name]
  set net [odb::dbNet_create $functional_block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  functional_join $buffer
  set xs {}
  set ys {}
  foreach member $members {
    lassign $member inst pin
    [$inst findITerm $pin] connect $net
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  lappend functional_added $buffer
  dict set functional_touched [$net getName] 1
  dict set functional_branches [$parent getName] [list $branch $input [concat [lindex [dict get $functional_branches [$parent getName]] 2] [list $buffer]]]
  puts "functional eco: $name drives [llength $members] registers, a copy of [$driver getName] on [$input getName]"
}
dict for {parent entry} $functional_branches {
  lassign $entry branch input buffers
  set xs [lmap buffer $buffers {lindex [$buffer getLocation] 0}]
  set ys [lmap buffer $buffers {lindex [$buffer getLocation] 1}]
  $branch setLocation [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $branch setPlacementStatus PLACED
  puts "functional eco: [$branch getName] on $parent drives [llength $buffers] new leaf buffers"
}

# scan: the new registers join the chains that have a top register in the region, in groups
# taken in x order, each ahead of that register
set functional_joins {}
dict for {chain members} $functional_chains {
  foreach name $members {
    set member [functional_find Inst $name]
    if {[functional_inside $member $functional_box]} {
      lappend functional_joins [list [lindex [$member getLocation] 0] $chain $member]
      break
    }
  }
}
if {[llength $functional_joins] == 0 && [llength $functional_flops] > 0} {
  error "functional eco: no scan chain has a register in $::env(ECO_REGION)"
}
set functional_joins [lsort -integer -index 0 $functional_joins]
set functional_order [lsort -integer -index 1 [lmap inst $functional_flops {list $inst [lindex [$inst getLocation] 0]}]]
set functional_share [expr {int(ceil([llength $functional_order] / double([llength $functional_joins])))}]
set position 0
foreach join $functional_joins {
  lassign $join x chain member
  set group [lrange $functional_order $position [expr {$position + $functional_share - 1}]]
  incr position $functional_share
  if {[llength $group] == 0} {
    break
  }
  set shift_in [[$member findITerm SI] getNet]
  set enable [[$member findITerm SE] getNet]
  dict set functional_touched [$shift_in getName] 1
  dict set functional_touched [$enable getName] 1
  [$member findITerm SI] disconnect
  foreach entry $group {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $shift_in
    [$flop findITerm SE] connect $enable
    set shift_in [[$flop findITerm QN] getNet]
  }
  [$member findITerm SI] connect $shift_in
  puts "functional eco: chain $chain takes [llength $group] registers ahead of [$member getName]"
}

set functional_fillers [lsort -unique [lmap inst [$functional_block getInsts] {
  expr {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}
}]]
set functional_free_before [functional_free_area $functional_box]

# Spread of the new cells by global placement, with every start cell locked. Started at the mean
# position of their neighbours and only legalized, they left more nets than tracks at x = 80 and
# 100 um in the north channel at the first tries.
remove_fillers
set functional_locked {}
foreach inst [$functional_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $functional_start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend functional_locked $inst
  }
}
global_placement -skip_initial_place -incremental -density $::env(ECO_PLACE_DENSITY)
foreach inst $functional_locked {
  $inst setPlacementStatus PLACED
}
write_db [file join $::env(OBJECTS_DIR) $::env(ECO_NAME)_placed.odb]

# Repair of the new logic alone: every start cell and every net that the edits left alone is
# kept, so that only the new cones and the nets they load change.
proc functional_repair {script} {
  # the flow sources this file inside a procedure, so its variables are the caller's
  upvar 1 functional_block block functional_start start functional_touched touched
  set kept [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  uplevel 1 $script
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
  # repair may rebuild a new cone, and the cells that it replaces are gone
  upvar 1 functional_added added
  set added [lmap inst $added {expr {[catch {$inst getName}] ? [continue] : $inst}}]
}

# Synthesis left the new nets unbuffered (slews up to 1.3 ns at the first try).
functional_repair {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_REPAIR_SETUP_MARGIN) -repair_tns 100
}
set functional_repair_cells [llength [lmap inst [$functional_block getInsts] {
  expr {[dict exists $functional_start [$inst getName]] || [lsearch -exact $functional_added $inst] >= 0 ? [continue] : $inst}
}]]
puts "functional eco: repair added $functional_repair_cells cells to the new logic"

# padding keeps the new cells apart in the rows
proc functional_padding {} {
  upvar 1 functional_block block functional_start start
  set names {}
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set_placement_padding -instances [get_cells $names] -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
}

# legalize with every start cell locked
remove_fillers
functional_padding
set functional_locked {}
foreach inst [$functional_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $functional_start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend functional_locked $inst
  }
}
detailed_placement
foreach inst $functional_locked {
  $inst setPlacementStatus PLACED
}
set functional_outside 0
foreach inst $functional_added {
  if {![functional_inside $inst $functional_box]} {
    incr functional_outside
  }
}
foreach inst [$functional_block getInsts] {
  if {[dict exists $functional_start [$inst getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
      dict set functional_touched [[$term getNet] getName] 1
    }
  }
}
if {$functional_outside} {
  error "functional eco: $functional_outside new cells were legalized outside $::env(ECO_REGION)"
}

# changed nets routed again
foreach name [dict keys $functional_touched] {
  set net [$functional_block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "functional eco: [dict size $functional_touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt -verbose 1
filler_placement $functional_fillers
global_connect

# Setup of the new logic on extracted wires. Placement estimates read it 200 ps worse than the
# routed layout at the first try, so sizing and buffering wait for the route.
set functional_views [file dirname [lindex $::env(ADDITIONAL_LEFS) 0]]
set functional_timer [file join [file dirname [file dirname [file normalize [info script]]]] .. scripts eco_timing.tcl]
for {set round 0} {$round < $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  set here [file join $::env(OBJECTS_DIR) $::env(ECO_NAME)_repair_$round]
  file mkdir $here
  write_def $here/layout.def
  if {[catch {exec env ECO_LAYOUT=$here/layout.def ECO_SPEF=$here/layout.spef ECO_PLATFORM_DIR=$::env(PLATFORM_DIR) \
      ECO_BLOCK_VIEWS=$functional_views ECO_EXTRACT=1 ECO_THREADS=1 \
      openroad -exit -no_splash [file normalize $functional_timer] >& $here/extract.log}]} {
    error "functional eco: extraction of repair round $round failed, see $here/extract.log"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $here/layout.spef
  }
  # The rounds judge the new and changed registers only. The other ends are left to the timing ECO
  # that follows, which times one corner a session, as sign-off does.
  set ends {}
  foreach end $functional_changed_ends {
    lassign $end inst pin
    if {$pin eq "D"} {
      lappend ends "[$inst getName]/D"
    }
  }
  foreach inst $functional_flops {
    lappend ends "[$inst getName]/D"
  }
  set worst 1e6
  foreach end $ends {
    set found [get_pins -quiet $end]
    if {$found eq ""} {
      error "functional eco: the timer has no pin $end"
    }
    set slack [get_property $found slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  puts "functional eco: repair round $round, worst setup [format %.1f $worst] ps at the new and changed registers"
  if {$worst >= $::env(ECO_REPAIR_SETUP_MARGIN)} {
    break
  }
  global_route -start_incremental
  # Slew repair here buffered 200 to 400 nets a round and cost up to 120 ps of setup at the
  # first tries, so these rounds size and buffer for setup alone.
  functional_repair {
    repair_timing -setup -setup_margin $::env(ECO_REPAIR_SETUP_MARGIN) -repair_tns 100
  }
  remove_fillers
  functional_padding
  set locked {}
  foreach inst [$functional_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $functional_start [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$functional_block getInsts] {
    if {[dict exists $functional_start [$inst getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set functional_touched [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt -verbose 1
  filler_placement $functional_fillers
  global_connect
}
# Register clock pins over a slew at TT, by the cell that drives each, on extracted wires.
proc functional_clock_slew {here} {
  upvar 1 functional_views views functional_timer timer
  set script [file join [file dirname $timer] eco_clock_slew.tcl]
  file mkdir $here
  write_def $here/layout.def
  set common [list ECO_LAYOUT=$here/layout.def ECO_SPEF=$here/layout.spef ECO_PLATFORM_DIR=$::env(PLATFORM_DIR) \
    ECO_BLOCK_VIEWS=$views ECO_THREADS=1]
  if {[catch {exec env {*}$common ECO_EXTRACT=1 openroad -exit -no_splash [file normalize $timer] >& $here/extract.log}]} {
    error "functional eco: extraction in $here failed, see $here/extract.log"
  }
  if {[catch {exec env {*}$common ECO_CLOCK_SLEW=$::env(ECO_CLOCK_SLEW) ECO_OUT=$here/drivers.txt \
      openroad -exit -no_splash [file normalize $script] >& $here/slew.log}] || ![file exists $here/drivers.txt]} {
    error "functional eco: clock-pin slew in $here failed, see $here/slew.log"
  }
  puts "functional eco: [lindex [split [string trim [exec grep {^clock-pin slew} $here/slew.log]] \n] end]"
  set channel [open $here/drivers.txt]
  set drivers [split [string trim [read $channel]] \n]
  close $channel
  file delete $here/layout.spef
  return $drivers
}

# The route round the new cells lengthened untouched clock leaves of the north channel
# (clknet_leaf_12 from 10.5 to 12.4 fF at the first tries), so that their registers saw 60.8 ps at
# TT. A leaf driver over the margin takes the next faster flavour of its own cell, which has the
# same footprint and pins, so no cell moves and no wire changes.
set functional_swapped {}
for {set round 0} {1} {incr round} {
  set drivers [functional_clock_slew [file join $::env(OBJECTS_DIR) $::env(ECO_NAME)_clock_slew_$round]]
  if {[llength $drivers] == 0} {
    break
  }
  if {$round == 2} {
    error "functional eco: clock drivers still over $::env(ECO_CLOCK_SLEW) ps at TT after two swaps: $drivers"
  }
  foreach driver $drivers {
    lassign $driver name master slew pin
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
      error "functional eco: no faster flavour of $master for $name ($slew ps at $pin)"
    }
    set faster $stem[dict get {R L L SL} $flavour]
    replace_cell $name $faster
    lappend functional_swapped $name
    puts "functional eco: $name from $master to $faster, $slew ps at $pin"
  }
}
puts "functional eco: [llength $functional_swapped] clock drivers took a faster flavour"

puts "functional eco: free area of $::env(ECO_REGION) (filler and decap cells): $functional_free_before um2 before,\
  [functional_free_area $functional_box] um2 after"
write_db [file join $::env(OBJECTS_DIR) $::env(ECO_NAME)_functional.odb]
