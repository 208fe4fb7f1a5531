# Scan

set scan_chain_count 4

# Every plain flop and its scan twin (scan data SCD, scan enable SCE)
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_data_pin SCD
set scan_enable_pin SCE

# Chain ports at the pad cells' core-side pins
set scan_in_pads {{g_scan_in[0].u_pad} {g_scan_in[1].u_pad} {g_scan_in[2].u_pad} {g_scan_in[3].u_pad}}
set scan_out_pads {{g_scan_out[0].u_pad} {g_scan_out[1].u_pad} {g_scan_out[2].u_pad} {g_scan_out[3].u_pad}}

# Each chain ends on the data pin of its scan-out gate, which test_mode
# opens, so that scan_out stays low in functional mode
set scan_out_gates {
  {u_core.g_scan_out[0].u_scan_out.u_cell} {u_core.g_scan_out[1].u_scan_out.u_cell}
  {u_core.g_scan_out[2].u_scan_out.u_cell} {u_core.g_scan_out[3].u_scan_out.u_cell}
}
set scan_out_gate_pin A

# The scan outputs, which test_mode holds at 0 through those gates in the
# functional mode that the hand-off models are written for
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_enable_pad u_pad_scan_en
set scan_enable_split_buffer sg13g2_buf_2

# First stages of the synchronizers (bpc_sync, bpc_reset_sync). Each is
# stitched straight into its own second stage, so no chain ends on one and
# no other flop loads it.
set sync_first_stage_pattern {(^|\.)stage1(_reg)?(\$|\[|$)}

# Clock roots for the shift domains. The in_clk flops reach clk through the
# test clock mux, so they stand first in their chain, ahead of the clk flops.
set test_clock_mux {u_core.u_in_clk_mux.u_cell}

# The in_clk part of a chain ends at this register, so the one hop into the
# clk flops starts at a name that the functional constraints can bound.
set scan_domain_exit_flop {u_core.u_in.capture_valid}
set clock_pad u_pad_clk

# Serpentine rows for stitching by location, in um
set stitch_row_height 40.0
