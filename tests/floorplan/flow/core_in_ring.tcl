# Start the die's core 146 sites (70.08 um) further west, inside the core
# ring's space
set core_box [lreplace $core_box 0 0 [expr {[lindex $core_box 0] - 70.08}]]
