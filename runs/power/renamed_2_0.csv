# registers of release 1.1 that release 2.0 splits or renames, for tests/power/groups.py plan
register_2_0,register_1_1
u_core.g_lane[*].u_lane.g_params[0].budget,u_core.g_lane[*].u_lane.bank_budget
u_core.g_lane[*].u_lane.g_params[1].budget,u_core.g_lane[*].u_lane.bank_budget
u_core.g_lane[*].u_lane.g_params[0].planes,u_core.g_lane[*].u_lane.bank_planes
u_core.g_lane[*].u_lane.g_params[1].planes,u_core.g_lane[*].u_lane.bank_planes
u_core.g_lane[*].u_lane.g_params[0].tag,u_core.g_lane[*].u_lane.bank_tag
u_core.g_lane[*].u_lane.g_params[1].tag,u_core.g_lane[*].u_lane.bank_tag
u_core.g_lane[*].u_lane.u_packer.g_slot[0].data,u_core.g_lane[*].u_lane.u_packer.queue_data
u_core.g_lane[*].u_lane.u_packer.g_slot[1].data,u_core.g_lane[*].u_lane.u_packer.queue_data
u_core.g_lane[*].u_lane.u_packer.g_slot[0].index,u_core.g_lane[*].u_lane.u_packer.queue_index
u_core.g_lane[*].u_lane.u_packer.g_slot[1].index,u_core.g_lane[*].u_lane.u_packer.queue_index
