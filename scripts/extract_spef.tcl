set_thread_count $::env(VIEW_THREADS)
read_db $::env(LAYOUT_DB)

# The platform's RC settings give each via in kilohms, and the technology LEF gives the
# cuts no resistance at all. Extraction reads the cut layers in ohms, so each via is set
# to the platform's value here, since otherwise every via would carry a thousandth of its resistance.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings

define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
