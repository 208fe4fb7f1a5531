# Scan capture mode constraints

# Capture clock, 25 MHz on the core clock pad like the shift clock. The
# test clock mux hands it to the in_clk flops too, so the input FIFO's
# crossings become paths inside clk in this mode.
create_clock -name clk -period 40.0 [get_ports clk]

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

# test_mode selects clk in the test clock mux and bypasses the reset
# synchronizers, as in shift
set_case_analysis 1 [get_ports test_mode]

# scan_en has no case analysis here. It is timed as an input, so that its
# net to every scan mux select and clock-gate test enable is checked
# against the tester's budget. Each flop's functional and scan data are
# then both timed at the capture period, which covers the capture cycle
# (scan_en low) and the shift edges on either side of it.
#
# The tester changes scan_en between 2.0 and 16.0 ns after a clk edge at
# the pads. The 2.0 ns is needed because a change at the edge itself
# would reach the nearest scan flops 1.2 ns too soon for their hold (slow
# corner, 1.0 layout).
set_input_delay -clock clk -max 16.0 [get_ports scan_en]
set_input_delay -clock clk -min 2.0 [get_ports scan_en]

# in_clk drives only the functional input of the test clock mux, which
# test_mode turns off, so it needs no constraint here.

# Tester budgets, as in shift: 40% of the period on each side of the chip.
# The functional inputs are sampled at the capture edge, so they are
# timed like the scan inputs.
set_input_delay -clock clk -max 16.0 [get_ports {in_data[*] in_valid out_ready scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {in_data[*] in_valid out_ready scan_in[*]}]
set_output_delay -clock clk -max 16.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# In test mode rst_n reaches every clear directly, past the reset
# synchronizers, and the tester holds it high through the capture cycle.
# Bound its path to the clears at one capture period.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
