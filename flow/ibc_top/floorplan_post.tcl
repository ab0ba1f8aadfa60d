source [file join [file dirname [info script]] .. common scan_swap.tcl]

# Until the tree is built the clocks are ideal, while every arc of the engine's timing view holds
# its own clock insertion. The engine clock pins are therefore set that much ahead of the top's
# registers, as the tree will clock them, so that placement sees both sides of each engine pin
# as the built tree will. The clock tree step takes the setting off again.
source [file join [file dirname [info script]] engine_insertion.tcl]
set_clock_latency -clock clk [expr {-$::engine_insertion}] [get_pins u_eng*/clk]
puts [format "engine clock pins %.1f ps ahead of the top's registers" $::engine_insertion]

# Reset and enable nets reach hundreds of registers across a channel. A fanout limit makes repair
# build them a tree of buffers by location, where slew repair alone strings buffers in a chain.
set_max_fanout 24 [current_design]
