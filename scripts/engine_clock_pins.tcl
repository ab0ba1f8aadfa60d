set_thread_count $::env(VIEW_THREADS)
read_db $::env(LAYOUT_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_spef $::env(CORNER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set out [open $::env(CLOCK_PINS) w]
puts $out "instance\tpin\tearly_ps\tlate_ps"
foreach cell [get_cells * -filter "ref_name == $::env(BLOCK)"] {
  set pin [get_pins [get_full_name $cell]/$::env(BLOCK_CLOCK)]
  puts $out [join [list [get_full_name $cell] $::env(BLOCK_CLOCK) \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] "\t"]
}
close $out
