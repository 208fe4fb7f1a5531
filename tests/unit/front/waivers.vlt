`verilator_config
// kit cell models are read only for the clock gate cell
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
// the package serves every unit
lint_off -rule UNUSEDPARAM -file "*/bpc_pkg.sv"
// disable iff on the reset of the assertions counts as a synchronous use
lint_off -rule SYNCASYNCNET -file "*/bpc_in_if.sv"
lint_off -rule SYNCASYNCNET -file "*/bpc_framer.sv"
lint_off -rule SYNCASYNCNET -file "*/bpc_dispatch.sv"
