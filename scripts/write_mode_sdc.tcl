set_thread_count $::env(VIEW_THREADS)
read_db $::env(LAYOUT_DB)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# The budgets are taken at the mean arrival of the routed tree, so each port delay
# is written against the register pin that the constraints choose here.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(VIEW_SDC)
