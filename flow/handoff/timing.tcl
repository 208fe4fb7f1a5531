# Corner timing model

source [file join [file dirname [info script]] .. common.tcl]
set backend_stage handoff
source $flow_dir/report_clock.tcl

set corner $::env(HANDOFF_CORNER)
set output_dir $::env(HANDOFF_OUTPUT)
set top $top_module

# Load this corner's views alone. With several corners in one session a
# generated clock's latency mixes them, and the model would carry the slow
# clock-to-output at the fast corner.
load_timed_stage chip [list $corner]
check_constraints handoff_$corner

# Time the layout with this corner's parasitics
read_spef $::env(HANDOFF_SPEF)
flow_note [format "%s: setup WNS %.3f ns, hold WNS %.3f ns with %s" \
  $corner [worst_slack -max] [worst_slack -min] [file tail $::env(HANDOFF_SPEF)]]

# Write the model of the chip's ports
write_timing_model -library_name ${top}_$corner -cell_name $top $output_dir/${top}_$corner.lib
flow_note "wrote ${top}_$corner.lib"
