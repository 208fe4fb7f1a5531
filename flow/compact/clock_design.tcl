# Designed clock distribution of the compact die

# The attempts at a designed distribution source this file through their
# own override file (FLOW_OVERRIDE). Release 4.0's layout keeps one tree
# over the core.

# Trunk: a root buffer on the core's edge straight above the clock pad's
# core pin, fixed in the halo row of lane 2's stream memory, a spine up to
# the hub in the middle band's channel, and at the hub one branch driver
# per clock region and one SRAM tap per band. The pad drives 60 um instead
# of 230 um, and each branch drives one wire to its region.
set trunk_clock_port clk
set trunk_buffer sg13g2_buf_16
set clock_gate_output GCLK

# Double width and spacing on the trunk's nets
set trunk_ndr_width *2
set trunk_ndr_spacing *2

# Each SRAM's clock leaves its band's SRAM tap, which hangs on the spine
# at the hub, through one buffer beside the macro. Steps of buf_4 are
# added at the chain's head until the pins run ahead of their registers
# by the scheduled offset.
set sram_tap_source trunk
set trunk_chain_buffer sg13g2_buf_4
set trunk_class_step 0.15
set trunk_balance_rounds 2

# Pad cells, about 0.1 ns each at the slow corner
set trunk_pad_buffer sg13g2_buf_2
set trunk_pad_step 0.10
set trunk_pad_most 4

# Review finding C8: each bank's read register sits behind a select of the
# two banks' outputs (an and-or cell and an inverter), which the rule for
# read registers at the pins does not reach. It stands with its select in
# the channel between the two banks' pins instead.
set read_select_depth 2
