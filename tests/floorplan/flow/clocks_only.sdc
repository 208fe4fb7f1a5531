# Clocks alone: every port and crossing is left unconstrained
create_clock -name clk -period 8.503 [get_ports clk]
create_clock -name in_clk -period 40.0 [get_ports in_clk]
