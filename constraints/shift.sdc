# Scan shift mode constraints

# Shift clock, 25 MHz on the core clock pad. The test clock mux hands it to
# the in_clk flops too, so the whole chip is one clock domain in this mode.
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

# Hold the test controls for shifting: test_mode selects clk in the test
# clock mux and bypasses the reset synchronizers, and scan_en selects the
# scan data pin of every scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# in_clk drives only the functional input of the test clock mux, which
# test_mode turns off, so it needs no constraint here.

# Tester budgets: 40% of the shift period on each side of the chip. The
# tester may drive inputs from the clock edge on and needs no hold at its
# strobe.
set_input_delay -clock clk -max 16.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]

# While shifting, scan_en makes every flop take its scan data input, so the
# functional inputs are not sampled. They are bounded like asynchronous
# inputs, at one shift period.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {in_data[*] in_valid out_ready}]
set_false_path -hold -from [get_ports {in_data[*] in_valid out_ready}]
set_output_delay -clock clk -max 16.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# In test mode rst_n reaches every clear directly, past the reset
# synchronizers, and the tester holds it high while shifting. Bound its
# path to the clears at one shift period.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
