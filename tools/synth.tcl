set level [lindex $argv 0]
set out [lindex $argv 1]

set_thread_count 4

# slow corner, every flavour, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

read_rtl -top $level {*}$::env(SYNTH_SOURCES)
foreach box $::env(SYNTH_BOXES) {
  read_rtl -blackbox $box
}

# keep every register of the text, so that the rtl check of sign-off can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/synth.v
write_register_record $out/synth.registers.tsv
report_results > $out/synth.results
report_cell_usage -flat > $out/synth.cells
