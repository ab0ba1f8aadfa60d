`verilator_config

// only bits 7:0 of a write are defined, and addresses are decoded by word
lint_off -rule UNUSEDSIGNAL -file "*/ibc_top_regs.sv" -match "*s_axi_wdata*"
lint_off -rule UNUSEDSIGNAL -file "*/ibc_top_regs.sv" -match "*s_axi_wstrb*"
lint_off -rule UNUSEDSIGNAL -file "*/ibc_top_regs.sv" -match "*s_axi_awaddr*"
lint_off -rule UNUSEDSIGNAL -file "*/ibc_top_regs.sv" -match "*s_axi_araddr*"
