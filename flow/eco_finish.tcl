# Functional ECO, checks and timing of the spliced layout

source [file join [file dirname [info script]] common.tcl]
set backend_stage $eco_stage
source $flow_dir/report_clock.tcl

set start [clock seconds]
read_corner_libraries $timing_corners
read_physical_libraries
read_def $result_dir/eco/spliced.def
set ::clock_tree_built 1
read_constraints
set_layers
set_propagated_clock [all_clocks]
set_dont_use $::dont_use_cells

# The router counts what it finds on the spliced wiring, and routes nothing
detailed_route -check_only -output_drc $report_dir/${eco_stage}_drc.rpt \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max
set counts [check_routed $eco_stage]
check_constraints $eco_stage
save_stage $eco_stage
judge_routed $eco_stage $counts

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $result_dir/$eco_stage.spef
read_spef $result_dir/$eco_stage.spef
report_stage_timing $eco_stage

# Paths through the changed register inputs, at both corners
set file $report_dir/${eco_stage}_changed_paths.rpt
set channel [open $result_dir/eco/moved_pins.txt]
set ends {}
foreach name [split [string trim [read $channel]] \n] {
  lappend ends [get_pins [string map {[ \\[ ] \\]} $name]]
}
close $channel
report_checks -path_delay max -scenes slow -to $ends -group_path_count 3 -format full -digits 3 > $file
report_checks -path_delay min -scenes fast -to $ends -group_path_count 3 -format full -digits 3 >> $file
foreach end $ends {
  set setup [get_property [lindex [find_timing_paths -to $end -path_delay max -scenes slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $end -path_delay min -scenes fast] 0] slack]
  flow_note [format "ECO end %s: setup %.3f ns (slow), hold %.3f ns (fast)" [get_full_name $end] $setup $hold]
}

set faults [report_clocks $eco_stage $timing_corners]
record_stage $eco_stage [expr {[clock seconds] - $start}] - [dict get $counts drc]
if {$faults > 0} {
  fail_saved_stage $eco_stage "$faults clock faults, see $report_dir/${eco_stage}_clock.rpt"
}
