# Routing

# Share of each layer's tracks that global routing leaves to the detailed
# router. No layer keeps a reserve: at the ends of the allocator's SRAM the
# gcell edges need nearly every track, so any reserve on any layer showed
# there as overflow, while the detailed router closed the same routes with
# no violations. Raise these once the floorplan relieves that spot.
set route_layer_adjustments {
  Metal1 0.0
  Metal2 0.0
  Metal3 0.0
  Metal4 0.0
  Metal5 0.0
}
set route_congestion_iterations 100

# The SRAMs' abstracts carry no antenna values, so nets across their edges
# can break the antenna rule in the GDS while the router's check passes. A
# diode goes beside every SRAM input and beside every gate that an SRAM
# output drives.
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set sram_pin_diodes 1

# Filler cells alone: the kit's decap cells break rule M1.b.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set route_end_iteration 64
set rcx_rules $platform_dir/rcx_patterns.rules
