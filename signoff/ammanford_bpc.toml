# Sign-off of the 1.0 layout
include = ["signoff/ammanford_bpc.limits.toml", "signoff/ammanford_bpc.common.toml"]

# The layout as the 1.0 scripts build it, which the capture ECO starts
# from. Its GDS is made with
#   make final-gds FINAL_STAGE=9_eco_shift FINISH_GDS=build/pnr/9_eco_shift.gds FINISH_DIR=build/finish-1.0
# It misses hold in the capture mode, which 1.0 did not time, at the
# functional inputs (runs/07_release_1_1.rst).
[vars]
layout_def = "build/pnr/9_eco_shift.def"
layout_gds = "build/pnr/9_eco_shift.gds"
