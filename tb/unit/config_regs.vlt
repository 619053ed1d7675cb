`verilator_config

// The side word carries 24 data bits, and the widest register takes 12
lint_off -rule UNUSEDSIGNAL -file "*/config_regs.sv" -match "*'side_data'[23:12]*"
