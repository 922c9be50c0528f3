`verilator_config

// used only with CONFLATION = 1, which the second lint of mbp_regs checks
lint_off -rule UNUSEDSIGNAL -file "*/rtl/mbp_regs.v" -match "*'conflation_empty'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/mbp_regs.v" -match "*'counter_event'*"
