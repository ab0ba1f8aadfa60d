# mean of the shortest and longest clock path inside the engine, from its slow timing view
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *ibc_engine_slow.lib]
set channel [open $view]
set text [read $channel]
close $channel
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s+cell_rise\(\w+\) \{\s+values\("([0-9.]+)} $kind]
  if {![regexp $pattern $text -> insertion($kind)]} {
    error "no $kind clock tree path in $view"
  }
}
set ::engine_insertion [expr {($insertion(min) + $insertion(max)) / 2.0}]
