# Floorplan of the compact die

# Outline, frozen for this die. The core holds the compact netlist's
# 660,643 um2 of cells and 1,270,039 um2 of SRAMs at 52% starting
# utilization, at the first die's height of 468 rows: 2,099.04 um wide on
# the site grid. The pad ring's margin of 370 um on each side makes the
# die 2,840 x 2,510 um.
set die_box {0 0 2840 2510}
set core_box {370.08 370.44 2469.12 2139.48}

# SRAMs of each band: the coefficient banks stand at the west end of the
# two rows, facing each other across the lane channel, the list memory
# beside the upper bank and the stream memory at the east end of the
# lower row.
set floorplan_macro_script floorplan_macros_compact.tcl
set floorplan_channel_script floorplan_channels_compact.tcl
set macro_pattern_bank {g_lane\[([0-9]+)\]\.u_lane\.u_coef\.g_bank\[([01])\]\.u_sram\.u_macro$}
set orient_bank {R0 MX}

