# Placement

set place_density 0.65

# Script of the die's placement guides, none on the first die
set placement_guide_script {}
set place_timing_driven 1

# Timing-driven placement buffers and sizes at overflows of 0.3 and 0.18,
# while the cells are still far from their places. None of those changes
# is kept, so that the stations are moved on unbuffered nets and repair
# after placement buffers the wires as they then stand. The timing still
# weights the nets.
set place_keep_repair_overflow 0

# The SDC brings the 0.25 ns setup uncertainty and the 5% derates, and the
# clocks stay ideal until the tree is built.

# Placed setup slack goal, 5% of the 140 MHz grade's clk period
set wns_goal -0.36

# Fanout limit that scan_en's buffer tree must keep (the Liberty default)
set max_fanout 8

# Congestion estimate
set congestion_iterations 30

# Worst paths listed for each unit
set unit_path_count 5
set units {u_in u_framer u_dispatch g_lane[0] g_lane[1] g_lane[2] u_alloc u_interleave u_out}

# Bus stations of each lane, placed halfway along their routes
set station_names {u_disp_station u_req_station u_ret_station}

# Registers that an SRAM output feeds stand this far outside the halo, in
# front of their pins
set read_register_gap 2.0
