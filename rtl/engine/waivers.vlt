`verilator_config

// scan chains are stitched into the netlist, so the RTL leaves these inputs open
lint_off -rule UNUSEDSIGNAL -file "*/ibc_engine.sv" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*/ibc_engine.sv" -match "*scan_in*"

// engine count and fail-flag latency are read by the top only
lint_off -rule UNUSEDPARAM -file "*/ibc_pkg.sv" -match "*ENGINES*"
lint_off -rule UNUSEDPARAM -file "*/ibc_pkg.sv" -match "*BIST_LATENCY*"
