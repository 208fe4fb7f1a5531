# Design and libraries of the compact die

set top_module ammanford_bpc_compact

# the coefficient banks' views, beside the first die's SRAMs
lappend cell_lefs $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
lappend liberty_files $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# The stock tree on this die, built to 0.168 ns of skew on nominal wire
# estimates, read 0.327 ns at the slow corner once routed and extracted
# with the capacitance scaled by 1.12, and 0.113 ns at the fast corner.
# The timed stages' estimates are scaled by corner as the extraction is.
set estimate_scaled_by_corner 1
