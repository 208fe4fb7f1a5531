# Design and libraries of the compact die

set top_module ammanford_bpc_compact

# the coefficient banks' views, beside the first die's SRAMs
lappend cell_lefs $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
lappend liberty_files $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

