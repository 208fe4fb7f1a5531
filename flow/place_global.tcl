# First global placement, for stitching by location

source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn

# Take out the buffers that synthesis chose without places. Repair puts
# back what the placed wires need.
remove_buffers

global_placement -density $place_density -random_seed 1

save_stage 4_place_global
