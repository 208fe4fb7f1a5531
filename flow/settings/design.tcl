# Design and libraries

set top_module ammanford_bpc
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef]

# Placement is judged at the slow corner, as synthesis was.
set liberty_files [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]

set rc_script $platform_dir/setRC.tcl

# The platform's estimates give Metal1 no capacitance, so a global route
# that runs along Metal1 looks free to repair. Around the allocator's table
# the global router ran one net 920 um along Metal1, which the estimate read
# as 0.046 pF and the extraction as 0.155 pF, with a slew of 3.5 ns. Metal1
# is estimated at its resistance and about Metal2's capacitance instead,
# 0.14 fF/um as that net's extraction gives it.
set metal1_rc_estimate(resistance) 8.54576e-03
set metal1_rc_estimate(capacitance) 1.4e-04
set site CoreSite
set row_height 3.78
set site_width 0.48
set manufacturing_grid 0.005

# Signals stay on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry only
# the ring and the grid, as the block's routing limits ask.
set signal_layer_min Metal1
set signal_layer_max Metal5
set supply_layers {TopMetal1 TopMetal2}

# Tracks on the cells' grid, 0.48 um across the sites and 0.42 um up the
# rows (nine tracks a row). The platform's own pitches miss the cell pins.
set track_pitch_x 0.48
set track_pitch_y 0.42

set power_net VDD
set ground_net VSS
set supply_voltage 1.2

# cells that never join the core logic
set dont_use_cells {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner bondpad_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Sign-off extracts the slow corner at 1.12 times the platform's nominal
# capacitance, which the flow's own estimates use. Repair slew and
# capacitance with a margin above that, in percent.
set slew_margin 20
set cap_margin 20

# Longest data wire that repair leaves without a repeater. Release 2.1's
# worst path ran through an a22oi_1 driving about 850 um at 1.56 ns of
# slew.
set max_data_wire_um 500

# The routed stages time each corner on the flow's extraction scaled as
# sign-off scales it: capacitance at 1.12 times nominal at the slow corner
# and 0.88 at the fast one. Unscaled, the flow read release 2.2's worst
# path 0.21 ns better than sign-off did.
set extraction_scale {slow 1.12 typ 1.0 fast 0.88}
