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
