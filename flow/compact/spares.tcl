# Spare cells of the compact die

# Clusters by unit, as on the first die, with lane 1 at eight: with six,
# its farthest register, at the west end of the band beside the upper
# bank, lay 428 um from a cluster by route. The core's own registers join
# the groups beside them (a name with * is a pattern below u_core): the
# status flags lie at the south end of the east column, 416 um from the
# nearest cluster while they belonged to no group.
set spare_groups {
  front    {u_in u_framer core_up*}           4
  dispatch {u_dispatch}                       2
  lane0    {g_lane[0]}                        9
  lane1    {g_lane[1]}                        8
  lane2    {g_lane[2]}                        8
  alloc    {u_alloc}                          5
  back     {u_interleave u_out status_*}      5
}
