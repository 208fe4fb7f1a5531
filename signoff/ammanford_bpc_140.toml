# Sign-off of release 3.0 at the 140 MHz speed grade
include = ["signoff/ammanford_bpc_140.limits.toml", "signoff/ammanford_bpc.common.toml"]
design = "design_140.json"

# The layout and netlist are those that signoff/ammanford_bpc.toml judges
# at 117.6 MHz.
[vars]
synth_netlist = "build/synth/ammanford_bpc.v"
layout_def = "build/pnr/10_eco_capture.def"
layout_gds = "build/pnr/final.gds"

# functional mode first, as the main mode, then the test modes
[[mode]]
name = "func"
sdc = ["constraints/func_140.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Power target of the 117.6 MHz part, in the workload at 140 MHz at the
# typical corner
[[goal]]
figure = "power_mw"
max = 40.0

# Runs of the error clear (packet type 4), at 140 MHz
[[extra_bench]]
top = "ammanford_bpc_tb"
files = ["tb/ammanford_bpc_tb.sv"]
plusargs = [
  "+test=clear_drop +seed=13 +next=clear_idle +period_ns=7.143",
  "+test=clear_between +gaps +seed=14 +next=clear_again +period_ns=7.143",
  "+test=clear_segment +toggle +seed=15 +period_ns=7.143",
  "+test=clear_values +seed=16 +next=clear_framing +period_ns=7.143",
  "+test=reset_clear +case=clear_drop +seed=17 +period_ns=7.143",
]
