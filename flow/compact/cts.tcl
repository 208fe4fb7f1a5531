# Clock tree of the compact die

# Scheduled SRAM clocks. The list and stream memories keep the first die's
# offsets. The coefficient banks read in 5.1 to 5.3 ns at the slow corner,
# and the first placement read their paths 0.14 ns short of the 140 MHz
# period with ideal clocks, so they are fed 0.5 ns ahead, as the table is.
set sram_clock_advance {
  RM_IHPSG13_2P_512x32_c2_bm_bist 1.0
  RM_IHPSG13_1P_512x64_c2_bm_bist 1.0
  RM_IHPSG13_1P_256x48_c2_bm_bist 0.5
  RM_IHPSG13_1P_256x32_c2_bm_bist 0.5
}
set sram_clock_advance_instances {}
