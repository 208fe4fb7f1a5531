# Clock attempt 3: the tree builder below the branches, trimmed on a trial
# global route

source [file join [file dirname [info script]] clock_design.tcl]
set trunk_region_trees builder

# Attempt 2's held spine and hub left the hub's nine loads on one buffer.
# The builder may split them and buffer the spine, while the trunk's cells
# stay where they are.
set trunk_hold_nets 0

# On attempt 2's global routes the registers moved by -0.11 to +0.11 ns
# against the placement estimates that the builder balanced on, and whole
# gate subtrees moved together: the gates' means spread 0.33 ns, while the
# registers behind one gate kept within 0.09 ns of each other for nine
# gates in ten. Each gate's subtree, and each free leaf, that runs early on
# a trial global route at the slow corner gets pads ahead of it towards
# the latest.
set trunk_trim 1
