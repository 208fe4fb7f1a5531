# Functional mode constraints, 140 MHz grade

# core clock, 140 MHz
create_clock -name clk -period 7.143 [get_ports clk]

# coefficient input clock from the FPGA, asynchronous to clk
create_clock -name in_clk -period 40.0 [get_ports in_clk]

# Forwarded output clock: clk divided by 5, rising at the edge that starts
# phase 0 (clk edge 1) and falling at the edge that starts phase 2 (edge 5).
create_generated_clock -name out_clk -source [get_ports clk] -edges {1 5 11} [get_ports out_clk]

# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# board load of 10 pF on every output
set_load 10.0 [all_outputs]

# Board drivers of drive 8, clocks included. The input pads' pins carry
# about 1.6 pF, which a drive of 4 takes past the pads' slew limit.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

# Hold the test controls at their functional values: in_clk clocks the
# input side through the test clock mux, the reset synchronizers are in
# use, and every scan flop takes its functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# coefficient input, at the in_clk pin
set_input_delay -clock in_clk -max 16.0 [get_ports {in_data[*] in_valid}]
set_input_delay -clock in_clk -min 2.0 [get_ports {in_data[*] in_valid}]
set_output_delay -clock in_clk -max 16.0 [get_ports in_ready]
set_output_delay -clock in_clk -min -2.0 [get_ports in_ready]

# compressed output, at the out_clk pin
set_output_delay -clock out_clk -max 19.0 [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -min -2.0 [get_ports {out_data[*] out_valid}]

# out_data and out_valid change only at the clk edge that starts phase 2,
# 14.3 ns after out_clk rises, which the output stage asserts (bpc_out_if,
# "port data moves only at the phase-2 edge"). Each byte is therefore
# launched three clk cycles before the out_clk edge that samples it, so
# setup counts from the phase-2 edge (21.4 ns to the capture edge).
set_multicycle_path -setup -start 3 -from [get_clocks clk] -to [get_ports {out_data[*] out_valid}]

# The byte that follows changes at the next phase-2 edge, 14.3 ns after
# the capture edge, so hold is checked against that launch: four clk
# cycles later than the default after the setup multicycle above.
set_multicycle_path -hold -start 4 -from [get_clocks clk] -to [get_ports {out_data[*] out_valid}]

# rst_n asserts asynchronously and is released through the two-stage reset
# synchronizers of each domain (bpc_reset_sync), so it has no clock. Bound
# its paths at one clk period.
set_max_delay -ignore_clock_latency 7.143 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# out_ready is asynchronous and enters through a two-stage synchronizer in
# the output stage. Bound its path to the first stage at one clk period.
set_max_delay -ignore_clock_latency 7.143 -from [get_ports out_ready]
set_false_path -hold -from [get_ports out_ready]

# status_busy and status_error are asynchronous to the board, which
# synchronizes them. No pad meets a half-period output delay into 10 pF
# (the 16 mA pad alone takes 4.2 ns at the slow corner), so their paths are
# bounded at 20 ns instead, and have no hold requirement.
set_max_delay 20.0 -to [get_ports {status_busy status_error}]
set_false_path -hold -to [get_ports {status_busy status_error}]

# The scan inputs reach only scan data pins, which scan_en holds unused in
# functional mode, so they are bounded like asynchronous inputs.
set_max_delay -ignore_clock_latency 7.143 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# Chain 0 runs from the in_clk flops into the clk flops, and the stitching
# ends its in_clk part at capture_valid. That one hop, unused in functional
# mode, is bounded like the other crossings.
set_max_delay -ignore_clock_latency 7.143 -from [get_cells {u_core.u_in.capture_valid*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_core.u_in.capture_valid*}] -to [get_clocks clk]

# The scan outputs need no constraint: test_mode, held at 0 here, holds
# each of them at 0 through its scan-out gate.

# input FIFO crossings, in_clk to clk

# The write pointer crosses in Gray code into the two-stage synchronizers
# of the read side. Bound each bit at one clk period so that the bits
# arrive within one read-side sample of each other.
set_max_delay -ignore_clock_latency 7.143 -from [get_cells {u_core.u_in.write_gray[*]*}] -to [get_cells {u_core.u_in.g_write_sync[*].u_sync.stage1*}]
set_false_path -hold -from [get_cells {u_core.u_in.write_gray[*]*}] -to [get_cells {u_core.u_in.g_write_sync[*].u_sync.stage1*}]

# A FIFO entry is read only once the synchronized write pointer shows it:
# the Gray pointer follows the write by one in_clk period, and the
# synchronizer adds two clk edges. Bound the read path at one clk period.
set_max_delay -ignore_clock_latency 7.143 -from [get_cells {u_core.u_in.memory[*]*}] -to [get_cells {u_core.u_in.word_data[*]*}]
set_false_path -hold -from [get_cells {u_core.u_in.memory[*]*}] -to [get_cells {u_core.u_in.word_data[*]*}]

# input FIFO crossings, clk to in_clk

# The read pointer crosses in Gray code into the write side's
# synchronizers. One clk period keeps the bits within one clk cycle of
# each other, the shorter of the two periods.
set_max_delay -ignore_clock_latency 7.143 -from [get_cells {u_core.u_in.read_gray[*]*}] -to [get_cells {u_core.u_in.g_read_sync[*].u_sync.stage1*}]
set_false_path -hold -from [get_cells {u_core.u_in.read_gray[*]*}] -to [get_cells {u_core.u_in.g_read_sync[*].u_sync.stage1*}]

# The core_up flag is a single level that enters the write side's
# synchronizer. Bound it at one clk period.
set_max_delay -ignore_clock_latency 7.143 -from [get_cells {u_core.core_up*}] -to [get_cells {u_core.u_in.u_core_up_sync.stage1*}]
set_false_path -hold -from [get_cells {u_core.core_up*}] -to [get_cells {u_core.u_in.u_core_up_sync.stage1*}]
