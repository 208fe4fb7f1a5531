# Spare cells

# One cluster: masters and counts. The flops are plain, so that no scan
# check meets a flop outside the chains; a register that an ECO adds with
# one of them stays outside scan.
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
}

# Every input of a spare, the flops' clock and reset included, is tied low
# through tie cells of at most this many loads.
set spare_tie_cell sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8

# Clusters by unit: name, units below u_core whose registers they serve,
# and count
set spare_groups {
  front    {u_in u_framer}      4
  dispatch {u_dispatch}         2
  lane0    {g_lane[0]}          7
  lane1    {g_lane[1]}          6
  lane2    {g_lane[2]}          8
  alloc    {u_alloc}            5
  back     {u_interleave u_out} 5
}

# Reach: every register of the core lies within this Manhattan distance of
# a cluster's centre. The derivation is in the specification.
set spare_reach_um 380

# Cells of one cluster lie within this distance of its centre
set spare_cluster_radius_um 40

# Share of the placed cells
set spare_share_min_pct 1.0
