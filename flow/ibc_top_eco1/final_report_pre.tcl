# the extraction rules' values, as in the top's final stage
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source [file join [file dirname [info script]] functional.tcl]
source [file join [file dirname [info script]] .. ibc_top eco.tcl]
