# Sign-off of release 2.2: the error clear, a metal-only ECO on release 2.1
include = ["signoff/ammanford_bpc.limits.toml", "signoff/ammanford_bpc.common.toml"]

# Final layout: release 2.1 rebuilt from its commit, after the ECO. files.synth
# is the synthesis of this checkout's RTL, with the error clear.
# -D layout_def=FILE judges another stage.
[vars]
layout_def = "build/pnr/11_eco_clear.def"
layout_gds = "build/pnr/final.gds"

# Power target from release 2.0, in the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 40.0

# The workload takes exactly as many cycles as in release 1.1, so that
# the power is not bought with a slower workload.
[[goal]]
figure = "bench_cycles"
min = 162160
max = 162160

# Setup slack kept at the slow corner, 5% of the period
[[goal]]
figure = "setup_slack_ns"
min = 0.43

# Runs of the error clear (packet type 4)
[[extra_bench]]
top = "ammanford_bpc_tb"
files = ["tb/ammanford_bpc_tb.sv"]
plusargs = [
  "+test=clear_drop +seed=13 +next=clear_idle",
  "+test=clear_between +gaps +seed=14 +next=clear_again",
  "+test=clear_segment +toggle +seed=15",
  "+test=clear_values +seed=16 +next=clear_framing",
  "+test=reset_clear +case=clear_drop +seed=17",
]

# The ECO changes wiring on Metal1 to Metal4 alone. Its start is release
# 2.1's final DEF, rebuilt from release 2.1's commit by make eco-base,
# which checks its digest against release 2.1's record.
[frozen]
start = "build/pnr/10_eco_capture.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "metal-only ECO on the spare cells of release 2.1"

# No cell may be added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Recorded, with no bound
[[goal]]
figure = "nets_rerouted"
