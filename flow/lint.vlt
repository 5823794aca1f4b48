`verilator_config
// Yosys's ECP5 black boxes declare ports they never drive or read
lint_off -file "*/ecp5/cells_bb.v"
// The package holds every code of the interface, and each unit uses only some of them
lint_off -rule UNUSEDPARAM -file "*rtl/mildew_pkg.sv"
