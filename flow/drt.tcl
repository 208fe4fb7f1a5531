# Detailed routing, filler cells, checks and extracted timing

source [file join [file dirname [info script]] common.tcl]
set backend_stage 7_route
source $flow_dir/report_clock.tcl

set start [clock seconds]
load_timed_stage 7_grt $timing_corners

# Fill the rows before routing, so that the router sees the fillers' rails
filler_placement $filler_cells
global_connect
if {[catch {check_placement -verbose -report_file_name $report_dir/7_route_placement.rpt} message]} {
  flow_fail "check_placement: $message"
}

detailed_route -output_drc $report_dir/7_route_drc.rpt \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -droute_end_iter $route_end_iteration -verbose 1
set counts [check_routed 7_route]
check_constraints 7_route

# Save before extraction, which drops the router's patches, and stop on
# a faulty layout, whose timing would mean little
save_stage 7_route
judge_routed 7_route $counts

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $result_dir/7_route.spef
read_scaled_spef $result_dir/7_route.spef $timing_corners
report_stage_timing 7_route
set faults [report_clocks 7_route $timing_corners]
record_stage 7_route [expr {[clock seconds] - $start}] - [dict get $counts drc]
if {$faults > 0} {
  fail_saved_stage 7_route "$faults clock faults, see $report_dir/7_route_clock.rpt"
}
