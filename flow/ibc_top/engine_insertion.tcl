# Mean clock arrival at the engine's own registers after its clk pin, in ps, as the engine's
# sign-off measured it. The engine's port budgets count from it, and so do the top's groups.
# The view's clock tree paths give only the earliest and latest sink. The earliest are the clock pins
# of the SRAMs (110 to 177 ps at SS), which the mean leaves out, while every register lies between
# 208 and 232 ps, so the mid-range of the view (160.6 ps) falls 58 ps before the mean.
array set ::engine_arrival {slow 218.2 typical 163.7 fast 134.7}
set ::engine_insertion $::engine_arrival(slow)

# a rebuilt engine whose tree no longer spans these figures needs them measured again
if {[info exists ::env(SLOW_LIB_FILES)]} {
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
  if {$::engine_insertion < $insertion(min) || $::engine_insertion > $insertion(max)} {
    error [format "engine register arrival %.1f ps lies outside the clock tree paths of %s (%.1f to %.1f ps)" \
      $::engine_insertion $view $insertion(min) $insertion(max)]
  }
}
