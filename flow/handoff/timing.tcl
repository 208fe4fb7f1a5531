# Corner timing model

source [file join [file dirname [info script]] .. common.tcl]
set backend_stage handoff
source $flow_dir/report_clock.tcl

set corner $::env(HANDOFF_CORNER)
set library $::env(HANDOFF_LIBRARY)
set output_dir $::env(HANDOFF_OUTPUT)
set top $top_module

# Load this corner's views alone. With several corners in one session a
# generated clock's latency mixes them, and the model would carry the slow
# clock-to-output at the fast corner.
load_timed_stage chip [list $corner]
check_constraints handoff_$library

# Time the layout with this corner's parasitics
read_spef $::env(HANDOFF_SPEF)
flow_note [format "%s: setup WNS %.3f ns, hold WNS %.3f ns with %s and %s" \
  $library [worst_slack -max] [worst_slack -min] [file tail $::env(HANDOFF_SPEF)] [file tail $::env(SDC)]]

# Write the model of the chip's ports
write_timing_model -library_name $library -cell_name $top $output_dir/$library.lib
flow_note "wrote $library.lib"
