# First global placement, for stitching by location

source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn

# Take out the buffers that synthesis chose without places. Repair puts
# back what the placed wires need.
remove_buffers

# Guides of the die, if it has any, hold only for global placement
if {$placement_guide_script ne ""} {
  source $flow_dir/$placement_guide_script
  apply_placement_guides
}
global_placement -density $place_density -random_seed 1
if {$placement_guide_script ne ""} {
  release_placement_guides
}

save_stage 4_place_global
