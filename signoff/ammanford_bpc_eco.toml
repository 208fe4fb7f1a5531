# Sign-off of the capture ECO, release 1.1
include = ["signoff/ammanford_bpc.limits.toml", "signoff/ammanford_bpc.common.toml"]

# Final layout: the capture ECO on the 1.0 layout. -D layout_def=FILE
# judges another stage.
[vars]
layout_def = "build/pnr/10_eco_capture.def"
layout_gds = "build/pnr/final.gds"

# The ECO adds hold buffers on the functional inputs' paths and resizes a
# few buffer and delay cells. Everything else stays as the 1.0 scripts
# built it.
[frozen]
start = "build/pnr/9_eco_shift.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "the capture ECO pads input hold on the 1.0 database and must leave the rest of it as signed off"

# ECO size: the hold buffers of 18 inputs
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 0
