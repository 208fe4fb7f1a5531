# Clock attempt 1: trunk, own region trees, latency classes and pads

source [file join [file dirname [info script]] clock_design.tcl]
set trunk_region_trees own

# Region trees are built by halves, at most the fanout limit per buffer.
# Leaves are buf_2, as the gating rules keep them, and groups are split
# until a leaf spans at most 100 um, so that no leaf wire slows its far
# registers. Nodes are buf_8, or buf_16 over 300 um.
set tree_leaf_cells {1e9 sg13g2_buf_2}
set tree_node_cells {300 sg13g2_buf_8 1e9 sg13g2_buf_16}
set tree_leaf_span 100.0
set tree_node_span 1000.0

# The sinks of a region are sorted into classes by the time behind them,
# counting a gate at 0.22 ns, and each class hangs on a chain of buf_4
# steps from its branch. Leaves that still run early get pads, at most
# four, in two rounds.
set trunk_cell_delay 0.22
set trunk_class_buffer sg13g2_buf_16
set tree_pad_masters {sg13g2_buf_2}
set trunk_pad_rounds 2
