# the extraction rules' values, as in the top's final stage
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source [file join [file dirname [info script]] functional.tcl]
source [file join [file dirname [info script]] .. ibc_top eco.tcl]

# clock-pin slew after the timing ECO, for the log
set functional_final_drivers [functional_clock_slew [file join $::env(OBJECTS_DIR) $::env(ECO_NAME)_clock_slew_final]]
puts "functional eco: [llength $functional_final_drivers] clock drivers over $::env(ECO_CLOCK_SLEW) ps at TT after the timing ECO"
