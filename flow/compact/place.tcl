# Placement of the compact die

# Lane logic is placed in its band, between the columns, so that each
# lane's coder, reader and packer sit beside their own SRAMs. The regions
# guide global placement alone.
set placement_guide_script place_guides_compact.tcl
set lane_instance_pattern {^u_core\.g_lane\[([0-9]+)\]\.u_lane\.}
set lane_region_type INCLUSIVE
