# Sign-off of release 3.0 at 117.6 MHz
include = ["signoff/ammanford_bpc.limits.toml", "signoff/ammanford_bpc.common.toml"]
design = "design.json"

# The layout and netlist are those that signoff/ammanford_bpc_140.toml
# judges at 140 MHz. -D layout_def=FILE judges another stage.
[vars]
synth_netlist = "build/synth/ammanford_bpc.v"
layout_def = "build/pnr/10_eco_capture.def"
layout_gds = "build/pnr/final.gds"

# functional mode first, as the main mode, then the test modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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
