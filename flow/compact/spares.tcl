# Spare cells of the compact die

# Clusters by unit, as on the first die, with lane 1 at eight: with six,
# its farthest register, at the west end of the band beside the upper
# bank, lay 428 um from a cluster by route. The status flags, which
# belong to no unit, lie at the south end of the east column, 416 um from
# the nearest cluster, and get one of their own (a name with * is a
# pattern below u_core).
set spare_groups {
  front    {u_in u_framer}      4
  dispatch {u_dispatch}         2
  lane0    {g_lane[0]}          9
  lane1    {g_lane[1]}          8
  lane2    {g_lane[2]}          8
  alloc    {u_alloc}            5
  back     {u_interleave u_out} 5
  flags    {status_*}           1
}
