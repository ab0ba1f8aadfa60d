namespace eval eco {
  variable project_root [file normalize [file join [file dirname [info script]] .. ..]]
  variable folder [file join $::env(OBJECTS_DIR) eco]
  variable rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]
  variable modes {func mbist shift}
  variable threshold 150
  variable touched {}
  variable moved {}
  variable count 0
}

# hold cells by name and delay cells by master
proc eco::padding_cells {} {
  set named 0
  set delay 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(hold|eco_hold)\d+$} [$inst getName]]} {
      incr named
    }
    if {[string match HB* [[$inst getMaster] getName]]} {
      incr delay
    }
  }
  return "$named hold cells, $delay HB delay cells"
}

# timing tables of the round; returns the planner's summary
proc eco::measure {round} {
  variable project_root
  variable folder
  variable modes
  variable threshold
  set here [file join $folder round_$round]
  file mkdir $here
  set def [file join $here layout.def]
  set spef [file join $here layout.spef]
  write_def $def
  set views [file dirname [lindex $::env(ADDITIONAL_LEFS) 0]]
  set script [file join $project_root scripts eco_timing.tcl]
  set common [list ECO_LAYOUT=$def ECO_SPEF=$spef ECO_PLATFORM_DIR=$::env(PLATFORM_DIR) \
    ECO_BLOCK_VIEWS=$views ECO_THRESHOLD=$threshold ECO_THREADS=1]

  if {[catch {exec env {*}$common ECO_EXTRACT=1 openroad -exit -no_splash $script >& $here/extract.log}] \
      || ![file exists $spef]} {
    error "eco: extraction of round $round failed, see $here/extract.log"
  }

  # one session a mode and corner, all side by side
  set jobs {}
  foreach mode $modes {
    set sdc [file join $project_root constraints ibc_top_$mode.sdc]
    # a functional ECO may time a mode with constraints of its own
    set own ECO_SDC_[string toupper $mode]
    if {[info exists ::env($own)]} {
      set sdc [file join $project_root $::env($own)]
    }
    foreach corner {slow typical fast} {
      lappend jobs "env [join $common { }] ECO_MODE=$mode ECO_CORNER=$corner ECO_SDC=$sdc\
        ECO_OUT=$here/${mode}_$corner.tsv openroad -exit -no_splash $script > $here/${mode}_$corner.log 2>&1 &"
    }
  }
  exec bash -c "[join $jobs \n]\nwait"
  foreach mode $modes {
    foreach corner {slow typical fast} {
      if {![file exists $here/${mode}_$corner.slew]} {
        error "eco: no timing of mode $mode at the $corner corner in round $round, see $here/${mode}_$corner.log"
      }
    }
  }

  set status [catch {
    exec python3 [file join $project_root scripts eco_plan.py] --tables $here --def $def \
      --modes $modes --setup-margin $::env(ECO_SETUP_MARGIN) --hold-margin $::env(ECO_HOLD_MARGIN) \
      --threshold $threshold --edits $here/edits.txt 2>@1
  } summary]
  if {$status} {
    error "eco: planning round $round failed: $summary"
  }
  foreach line [split $summary \n] {
    puts "eco round $round: $line"
  }
  file delete $spef
  return $summary
}

proc eco::driver {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [$term getInst]
    }
  }
  return ""
}

proc eco::mark {inst} {
  variable touched
  variable moved
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
      lappend touched [[$term getNet] getName]
    }
  }
  lappend moved [$inst getName]
}

proc eco::apply {round} {
  variable folder
  variable touched
  variable count
  set block [ord::get_db_block]
  set channel [open [file join $folder round_$round edits.txt]]
  set edits [split [string trim [read $channel]] \n]
  close $channel
  set done [dict create]
  foreach edit $edits {
    if {$edit eq "" || [dict exists $done $edit]} {
      continue
    }
    dict set done $edit 1
    lassign $edit kind target master
    switch $kind {
      resize {
        set inst [$block findInst $target]
        replace_cell $target $master
        mark $inst
      }
      remove {
        set inst [$block findInst $target]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach term [$output getITerms] {
          if {[$term getInst] ne $inst} {
            $term disconnect
            $term connect $input
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        lappend touched [$input getName]
      }
      insert {
        # a delay cell beside the register that misses hold
        incr count
        set pin [get_pins $target]
        set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set buffer [insert_buffer -buffer_cell [get_lib_cells $master] -load_pins $pin \
          -buffer_name eco_hold$count -net_name eco_hold${count}_net]
        set inst [$block findInst [get_full_name $buffer]]
        $inst setLocation {*}[$load getLocation]
        mark $inst
      }
      drive {
        # a strong buffer beside the driver of a long net
        incr count
        set net [$block findNet $target]
        set source [driver $net]
        set buffer [insert_buffer -buffer_cell [get_lib_cells $master] -net [get_nets $target] \
          -buffer_name eco_drive$count -net_name eco_drive${count}_net]
        set inst [$block findInst [get_full_name $buffer]]
        if {$source ne ""} {
          $inst setLocation {*}[$source getLocation]
        }
        mark $inst
      }
      default {
        error "eco: unknown edit $edit"
      }
    }
  }
  puts "eco round $round: [dict size $done] edits applied"
}

# Changed cells are legalized with every other cell locked, and only the nets whose pins changed
# are routed again.
proc eco::route {} {
  variable touched
  variable moved
  set block [ord::get_db_block]
  set fillers [lsort -unique [lmap inst [$block getInsts] {
    expr {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}
  }]]
  remove_fillers
  set free [dict create]
  foreach name $moved {
    dict set free $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  filler_placement $fillers
  global_connect
  set touched {}
  set moved {}
}

source $::env(FASTROUTE_TCL)
# the platform bars the HB delay cells with its other xp cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set eco_padding_before [eco::padding_cells]

# Port buffers are kept from timing repair (keep_port_buffers.tcl). The padding beside them may
# change here, which reconnects their pins, so the keep is lifted until the step ends.
set eco_kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend eco_kept [$inst getName]
  }
}
for {set round 0} {1} {incr round} {
  set summary [eco::measure $round]
  if {[lindex [split $summary \n] end] eq "timing met"} {
    puts "eco: timing met after $round rounds of edits"
    break
  }
  if {$round == $eco::rounds} {
    error "eco: timing not met after $eco::rounds rounds: [join [lrange [split $summary \n] 0 3] {; }]"
  }
  global_route -start_incremental
  eco::apply $round
  eco::route
}
foreach name $eco_kept {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
puts "eco: $eco_padding_before before, [eco::padding_cells] after"
