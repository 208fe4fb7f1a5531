# Clock attempt 2: trunk held, the tree builder below the branches

source [file join [file dirname [info script]] clock_design.tcl]
set trunk_region_trees builder
set trunk_hold_nets 1
set trunk_trim 0
