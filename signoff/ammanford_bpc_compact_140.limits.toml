# ammanford-bpc compact die, 140 MHz speed grade: the limits of the block
# implementation specification with the core clock at 140 MHz, and each
# lane's coefficient memory as two single-port 256x32 banks. Package,
# pinout, board interfaces and outline are those of the compact die at
# 117.6 MHz.
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 31,000 standard cells
cells = 62000

[limits]
ir_drop_pct = 3.0

# signals on Metal1 to Metal5, grid and ring on TopMetal1 and TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# sealed die with fill
[decks]
density = true

# core clock, 140 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.25]

# coefficient input clock, 25 MHz, forwarded by the transform FPGA
[[timing.clock]]
name = ["in_clk"]
modes = ["func"]
period_ns = 40.0

# compressed output clock, the core clock divided by 5
[[timing.clock]]
name = ["out_clk"]
modes = ["func"]
period_ns = 35.715

# scan shift at 25 MHz on the core clock pad
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# coefficient input, against in_clk at its pin
[[timing.port]]
name = ["in_data*", "in_valid"]
modes = ["func"]
input_ns = [2.0, 16.0]
against = "pin"

# compressed output, against out_clk at its pin
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func"]
output_ns = [-2.0, 19.0]
against = "pin"

# board loads of the compressed output, in every mode
[[timing.port]]
name = ["out_data*", "out_valid", "out_clk"]
load_ff = 10000

# sustained workload of the top-level testbench at 140 MHz: three lanes,
# each coding a 512-sample block in at most 15,000 cycles
[[goal]]
figure = "bench_throughput_msps"
min = 14.3

# the outline of the compact die at 117.6 MHz
[[goal]]
figure = "die_area_um2"
max = 7200000
