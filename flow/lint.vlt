`verilator_config
// Yosys's ECP5 black boxes declare ports they never drive or read
lint_off -file "*/ecp5/cells_bb.v"
