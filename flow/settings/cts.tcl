# Clock tree and timing corners

# From the clock tree on, setup is repaired at the slow corner and hold at
# the fast one. Each corner's views are named by changing those of the slow
# corner that design.tcl lists; the SRAMs' fast views are at -55 C.
set timing_corners {slow fast}
set corner_view_names {
  slow {}
  typ {
    sg13g2_stdcell_slow_1p08V_125C sg13g2_stdcell_typ_1p20V_25C
    sg13g2_io_slow_1p08V_3p0V_125C sg13g2_io_typ_1p2V_3p3V_25C
    bist_slow_1p08V_125C bist_typ_1p20V_25C
  }
  fast {
    sg13g2_stdcell_slow_1p08V_125C sg13g2_stdcell_fast_1p32V_m40C
    sg13g2_io_slow_1p08V_3p0V_125C sg13g2_io_fast_1p32V_3p6V_m40C
    bist_slow_1p08V_125C bist_fast_1p32V_m55C
  }
}

# Tree cells. The Liberty fanout limit of 8 holds on clock nets too, so
# leaf clusters take 8 sinks at most. Inside the tree no buf_2: the routed
# extraction read the nets of buf_2 tree nodes up to 1.5 times their
# placement estimate, against 1.0 to 1.1 times on the larger buffers, and
# chains of them made a tree of 0.20 ns read 0.42 ns once routed.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
# The tree is built to 0.15 ns of skew. Built to 0.25 ns, a routed tree of
# the 140 MHz layout read 0.40 ns at the slow corner.
set cts_max_skew 0.15

# Leaves are sized for the slew limit and not beyond it. In release 1.1
# the builder's own pick made 813 of the leaves buf_4, which took 5.9 mW in
# the workload, with clock pins at 0.106 ns (slow) after the tree. With
# buf_2 at the leaves the same placement gave 1,204 buf_2 leaves, clock pins
# at 0.168 ns (slow) and 0.100 ns (fast), against the sign-off limit of
# 0.150 ns at the typical corner, and 7,800 um2 less area. A sink slew aim
# of 0.20 ns with buf_2 or buf_4 at the leaves gave 1,108 buf_4 leaves.
set cts_sink_slew {}
set cts_leaf_buffers {sg13g2_buf_2}
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Scheduled SRAM clocks. At 140 MHz a read into a register beside the
# macro has only about 0.1 ns left at the slow corner, while the address
# and data inputs have 1 to 4 ns to spare and need up to 1.04 ns of hold.
# Each SRAM clock pin is therefore fed ahead of the registers that talk
# to it, by its master's offset below. The offsets are derived in the
# specification's speed grades. The pins leave the tree before it is built
# and hang on an early tap afterwards, through a buffer of their own beside
# the macro and a feed buffer beside the tap.
set sram_clock_advance {
  RM_IHPSG13_2P_512x32_c2_bm_bist 1.0
  RM_IHPSG13_1P_512x64_c2_bm_bist 1.0
  RM_IHPSG13_1P_256x48_c2_bm_bist 0.5
}

# Lane 0's coefficient memory lies about 1,400 um north of the tree's
# early taps: the earliest within reach arrives at 1.41 ns and the feed
# wire adds 0.5 ns, so it gets a smaller offset.
set sram_clock_advance_instances {
  u_core.g_lane[0].u_lane.u_coef.u_macro 0.65
}

# The taps are picked on placement estimates. Routed and extracted, the
# first layout with the table beside the middle band's upper row read its
# offsets 0.15 ns early to 0.18 ns late of their aims.
set sram_advance_tolerance 0.20
set sram_clock_pins {A_CLK B_CLK}
set sram_clock_buffer sg13g2_buf_4
set sram_feed_buffer sg13g2_buf_8
set sram_tap_reach 700.0

# Repair after the tree. The hold margin covers the SRAM inputs, whose
# hold checks are the largest in the design. Setup keeps 0.2 ns in hand
# before routing, and the routed rounds close the rest. The first 140 MHz
# layout met by 0.13 ns on the global routes with 0.15 ns in hand, and
# missed by 0.30 ns once routed and extracted. With 0.4 ns in hand, repair
# on the global routes resized 378 cells, whose legalization left 0.31 ns
# missing and an overflow.
set setup_margin 0.2
set hold_margin 0.1

# Clock report limits: skew between registers of one clock at any corner,
# and the slew at register and macro clock pins at the typical corner (the
# sign-off limit). Tree pins are held to the SDC's own slew limits as well.
# The skew limit guards against a broken tree; setup and hold are timed
# with the real skew. Routed trees of release 2.2 read 0.32 to 0.36 ns at
# the slow corner, from 0.22 ns built.
set clock_skew_limit 0.40
set clock_pin_slew_limit 0.150
set clock_slew_corner typ

# Registers on the paths of the ports with board budgets must each lie
# within this share of their clock's period, or this many ns, of the mean
# arrival of their clock there (sign-off's window).
set port_register_inputs {in_data* in_valid}
set port_register_outputs {in_ready out_data* out_valid out_clk}
set port_register_share 0.02
set port_register_spread 0.300
