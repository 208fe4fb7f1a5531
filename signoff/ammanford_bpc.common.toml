# Sign-off settings of ammanford-bpc, common to both dies and both speed grades

[files]
synth = "$synth_netlist"
def = "$layout_def"
gds = "$layout_gds"

# The kit's cell views, with the pad ring's added: the layout's DEF holds
# the pad cells and bond pads.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
  "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
  "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl",
]

# the kit's three corners, with the pad cells' Liberty at each
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs of the kit that both dies hold; the compact die adds its
# coefficient banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# margins of the clocks that the locked limits give no uncertainty
[[timing.clock]]
name = ["in_clk", "out_clk"]
modes = ["func"]
uncertainty_ns = [0.05, 0.25]

# capture at the shift rate on the core clock pad
[[timing.clock]]
name = ["clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# port budgets beside the locked ones
[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [-2.0, 16.0]

# A board driver of drive 8 on every input, the clocks too: the input
# pads' pins carry about 1.6 pF, which a drive of 4 takes past the pads'
# slew limit
[[timing.port]]
name = ["clk", "in_clk", "in_data*", "in_valid", "out_ready", "rst_n", "test_mode", "scan_en", "scan_in*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["in_ready", "status_busy", "status_error", "scan_out*"]
load_ff = 10000

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*", "in_ready", "out_clk", "out_data*", "out_valid", "status_busy", "status_error"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# tester budgets in capture, as in shift
[[timing.port]]
name = ["in_data*", "in_valid", "out_ready", "scan_in*"]
modes = ["capture"]
input_ns = [0.0, 16.0]

# scan_en is held 2.0 ns past each clk edge
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [2.0, 16.0]

[[timing.port]]
name = ["scan_out*", "in_ready", "out_clk", "out_data*", "out_valid", "status_busy", "status_error"]
modes = ["capture"]
output_ns = [0.0, 16.0]

# output pads into the board load
[[timing.macro_pin]]
name = [
  "u_pad_in_ready/pad",
  "u_pad_out_clk/pad",
  "g_out_data[*].u_pad/pad",
  "u_pad_out_valid/pad",
  "u_pad_status_busy/pad",
  "u_pad_status_error/pad",
  "g_scan_out[*].u_pad/pad",
]
reason = "Every output drives the board's 10 pF. The output pads' Liberty limits (2.6 pF for 30 mA, 2.1 pF for 16 mA) lie below any board load, while their delay tables reach 30 and 15 pF."

# input FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in.write_gray"]
reason = "Gray write pointer, into a two-stage synchronizer on clk for each bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in.read_gray"]
reason = "Gray read pointer, into a two-stage synchronizer on in_clk for each bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.core_up"]
reason = "level that tells the in_clk side that the core has left reset"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_in.memory*"]
reason = "FIFO words, read on clk only at entries that the synchronized write pointer shows as written"

# outside pins
[[crossing]]
scheme = "synchroniser"
from = ["out_ready"]
reason = "asynchronous flow control from the formatter, into a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserts asynchronously and is released through a two-stage reset synchronizer in each clock domain"

# test modes
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls every clear, and the tester holds rst_n high while shifting and capturing"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "tied low on the board in operation and held high by the tester in test"

# scan chains, stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL ties scan_out low, leaves scan_in unread and reads scan_en only at the clock gates' test enables"
