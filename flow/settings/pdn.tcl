# Power grid

# Core ring on TopMetal1 (vertical) and TopMetal2 (horizontal). Rule TM2.bR
# asks 5 um between parallel TopMetal2 lines where one is wider than 5 um.
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 5.0

# Core straps. TopMetal2 straps stay at 5 um, so TM2.bR does not apply to
# them, and the first one keeps clear of the ring.
set strap_tm1_width 6.0
set strap_tm1_pitch 75.6
set strap_tm1_offset 20.0
set strap_tm2_width 5.0
set strap_tm2_pitch 75.6
set strap_tm2_offset 20.0
set rail_width 0.44

# Metal5 stripes across each SRAM reach its Metal4 pins VDD!, VDDARRAY! and VSS!.
set sram_stripe_width 2.4
set sram_stripe_pitch 24.0
set sram_stripe_offset 6.0

# IR drop aim for each rail, fed only at the pads
set ir_drop_limit_pct 3.0
