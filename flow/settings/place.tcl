# Placement

set place_density 0.65
set place_timing_driven 1

# The SDC brings the 0.25 ns setup uncertainty and the 5% derates, and the
# clocks stay ideal until the tree is built.

# Placed setup slack goal, 5% of the clk period
set wns_goal -0.43

# Fanout limit that scan_en's buffer tree must keep (the Liberty default)
set max_fanout 8

# Congestion estimate
set congestion_iterations 30

# Worst paths listed for each unit
set unit_path_count 5
set units {u_in u_framer u_dispatch g_lane[0] g_lane[1] g_lane[2] u_alloc u_interleave u_out}
