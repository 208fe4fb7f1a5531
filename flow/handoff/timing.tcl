# Corner timing model and parasitics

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

# Pick the RC model. The platform's rules hold a single model, which the
# flow's own extraction uses, so every corner is extracted with model 0.
set rc_model 0
set channel [open $rcx_rules]
set models [regexp -all -inline -line {^DensityModel\s+([0-9]+)} [read $channel]]
close $channel
set model_numbers {}
foreach {line number} $models {
  lappend model_numbers $number
}
if {[lsearch -exact $model_numbers $rc_model] < 0} {
  flow_fail "RC model $rc_model is not in $rcx_rules (models: $model_numbers)"
}
flow_note "RC model $rc_model of [llength $model_numbers] in [file tail $rcx_rules] at $corner"
define_process_corner -ext_model_index $rc_model $rcx_rules

# Extract the routed layout and time it
extract_parasitics -ext_model_file $rcx_rules
set spef $output_dir/${top}_${corner}_extracted.spef
write_spef $spef
read_spef $spef
flow_note [format "%s: setup WNS %.3f ns, hold WNS %.3f ns on the extracted layout" \
  $corner [worst_slack -max] [worst_slack -min]]

# Write the model of the chip's ports
write_timing_model -library_name ${top}_$corner -cell_name $top $output_dir/${top}_$corner.lib
flow_note "wrote ${top}_$corner.lib and [file tail $spef]"
