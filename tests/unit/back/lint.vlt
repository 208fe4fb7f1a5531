`verilator_config
// the package serves every unit
lint_off -rule UNUSEDPARAM -file "*/bpc_pkg.sv"
lint_off -rule DECLFILENAME -file "*/lint_stubs.sv"
// the output stage samples the core reset as data by design, and the
// assertions of the other units use it in disable iff
lint_off -rule SYNCASYNCNET -file "*/bpc_out_if.sv"
lint_off -rule SYNCASYNCNET -file "*/bpc_interleave.sv"
lint_off -rule SYNCASYNCNET -file "*/bpc_alloc.sv"
