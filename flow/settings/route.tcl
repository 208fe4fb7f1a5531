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

# Setup margin of the repair rounds on the routed layout. Their timing is
# on the extraction scaled as sign-off scales it, which read release 2.2's
# worst path 0.07 ns below sign-off, so a small margin is enough, and each
# repaired net costs a detailed route.
set routed_setup_margin 0.05

# An ECO round that changes more nets than this routes every net again.
# The functional round of the first 140 MHz layout changed 1,137 nets, and
# their incremental route left 58 violations at the west end of the
# allocator's table, where the full route of the routed stage had left none.
set eco_reroute_all_above 300
