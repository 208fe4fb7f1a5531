# Spare cells

# One cluster: masters and counts. The flops are plain, so that no scan
# check meets a flop outside the chains; a register that an ECO adds with
# one of them stays outside scan. The clock gate is the design's own gate
# cell, and it clocks the two flops, so an ECO's register is no new sink.
set spare_cluster_cells {
  sg13g2_inv_1    2
  sg13g2_nand2_1  2
  sg13g2_nor2_1   2
  sg13g2_and2_1   1
  sg13g2_or2_1    1
  sg13g2_a21oi_1  1
  sg13g2_o21ai_1  1
  sg13g2_xor2_1   1
  sg13g2_xnor2_1  1
  sg13g2_mux2_1   1
  sg13g2_buf_2    1
  sg13g2_dfrbpq_1 2
  sg13g2_slgcp_1  1
}

# The clock gate's clock pin joins the core clock before the tree is built,
# and both flops take their clock from the gate. Every other input, the
# gate's enables and the flops' reset included, is tied low through tie
# cells of at most this many loads.
set spare_clock_pin CLK
set spare_tie_cell sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8

# Clusters by unit: name, units below u_core whose registers they serve,
# and count. Lane 0 takes nine, two more than in release 2.1, because its
# channel is closed by the core's edge and its memories: with eight its
# farthest register lay 388 um away by route.
set spare_groups {
  front    {u_in u_framer}      4
  dispatch {u_dispatch}         2
  lane0    {g_lane[0]}          9
  lane1    {g_lane[1]}          6
  lane2    {g_lane[2]}          8
  alloc    {u_alloc}            5
  back     {u_interleave u_out} 5
}

# Reach: every register of the core lies within this route length of a
# cluster. Routes stay below Metal5, so they go around the macros and
# their halos, and are measured on a grid of this pitch. The derivation
# is in the specification.
set spare_reach_um 380
set spare_reach_grid_um 4

# Cells of one cluster lie within this distance of its centre
set spare_cluster_radius_um 40

# Share of the placed cells
set spare_share_min_pct 1.0
