`verilator_config
// scan_in is read only after the flow stitches the chains
lint_off -rule UNUSEDSIGNAL -file "*rtl/llr.sv" -match "*'scan_in'*"
// tuser bit 47 is reserved and ignored on receive
lint_off -rule UNUSEDSIGNAL -file "*rtl/llr.sv" -match "*'mac_rx_tuser'*"
// word access: the byte offset is ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/llr_regs.sv" -match "*'cfg_awaddr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/llr_regs.sv" -match "*'cfg_araddr'*"
