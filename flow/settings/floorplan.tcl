# Floorplan

# Outline frozen at RTL freeze, in um. The core was sized then for 52%
# starting utilization by the standard cells at synthesis plus the SRAMs, and
# the die height is set by the west edge's pads. A later netlist keeps this
# outline, and the checker holds its utilization to the tolerance around
# the starting figure.
set die_box {0 0 3020 2510}
set core_box {370.08 370.44 2648.64 2139.48}
set core_utilization 0.52
set utilization_tolerance 0.02

# Pad ring, in um. Bond pads lie outside the pad cells, and the seal ring
# outside those.
set seal_ring_offset 70
set bond_pad_size 70
set pad_length 180
set pad_width 80
set corner_size 180

# The kit's supply pads break spacing rules where they abut another pad, so
# every supply pad gets an I/O filler on each side that touches a pad. Gaps
# are whole steps of 5 um, which the fillers below always fill exactly. The
# 1 um filler is left out because it breaks latch-up rule LU.d by itself.
set pad_filler_gap 5
set pad_gap_step 5
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000}

# Pads in order, west and east from south to north, north and south from
# west to east. Supply pairs stand among the signals, two pairs an edge.
set pads_west {
  u_pad_in_ready u_pad_in_valid {g_in_data[15].u_pad} {g_in_data[14].u_pad}
  {g_in_data[13].u_pad} {g_in_data[12].u_pad}
  u_pad_iovdd_west u_pad_iovss_west
  {g_in_data[11].u_pad} {g_in_data[10].u_pad} {g_in_data[9].u_pad} u_pad_in_clk
  {g_in_data[8].u_pad} {g_in_data[7].u_pad} {g_in_data[6].u_pad}
  u_pad_vdd_west u_pad_vss_west
  {g_in_data[5].u_pad} {g_in_data[4].u_pad} {g_in_data[3].u_pad}
  {g_in_data[2].u_pad} {g_in_data[1].u_pad} {g_in_data[0].u_pad}
}
set pads_east {
  u_pad_out_ready u_pad_out_valid {g_out_data[7].u_pad} {g_out_data[6].u_pad}
  u_pad_iovdd_east u_pad_iovss_east
  {g_out_data[5].u_pad} u_pad_out_clk {g_out_data[4].u_pad}
  u_pad_vdd_east u_pad_vss_east
  {g_out_data[3].u_pad} {g_out_data[2].u_pad} {g_out_data[1].u_pad} {g_out_data[0].u_pad}
}
set pads_north {
  {g_scan_in[0].u_pad} {g_scan_in[1].u_pad}
  u_pad_vdd_north u_pad_vss_north
  u_pad_rst_n u_pad_test_mode u_pad_scan_en
  u_pad_iovdd_north u_pad_iovss_north
  {g_scan_in[2].u_pad} {g_scan_in[3].u_pad}
}
set pads_south {
  {g_scan_out[0].u_pad} {g_scan_out[1].u_pad}
  u_pad_iovdd_south u_pad_iovss_south
  u_pad_status_busy u_pad_clk u_pad_status_error
  u_pad_vdd_south u_pad_vss_south
  {g_scan_out[2].u_pad} {g_scan_out[3].u_pad}
}
set supply_pad_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}

# Free space between the pad ring and the outside of the core ring.
set ring_clearance 20

# Macros, found by instance name. Each lane stands in a band, lane 0 north.
# The scripts named here place them and draw the blockages between them.
set floorplan_macro_script floorplan_macros.tcl
set floorplan_channel_script floorplan_channels.tcl
set lane_count 3
set macro_pattern_coef {g_lane\[([0-9]+)\]\.u_lane\.u_coef\.u_macro$}
set macro_pattern_list {g_lane\[([0-9]+)\]\.u_lane\.u_list\.u_macro$}
set macro_pattern_stream {g_lane\[([0-9]+)\]\.u_lane\.u_stream\.u_macro$}
set macro_pattern_table {u_alloc\.u_table\.u_macro$}

# Every SRAM pin is on the bottom edge, so the upper row keeps R0 and the
# stream memory is mirrored to face the channel above it.
set orient_coef R0
set orient_list R0
set orient_stream MX
set orient_table R0

# Keep-out around every macro, and the smallest it may shrink to where the
# columns leave no room.
set macro_halo 20
set macro_halo_min 10

# Columns beside the SRAM rows. The west one holds input capture, FIFO,
# framer and dispatcher, the east one the interleaver, output stage and
# allocator, whose table needs its width plus two halos.
set west_column_width 250
set west_column_min 150

# Soft blockages reach this far past the open ends of each gap between SRAMs.
set channel_mouth 30
