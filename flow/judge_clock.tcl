# Clock report on the global routes, scaled by corner

# A trial clock distribution is judged on the global routes before any
# detailed routing. Each routing layer's capacitance is scaled for the
# corner as sign-off scales its extraction, one corner a session.
source [file join [file dirname [info script]] common.tcl]
set backend_stage judge
source $flow_dir/report_clock.tcl
source $flow_dir/route_scaled.tcl

set stage $::env(CLOCK_REPORT_STAGE)
set corner $::env(CLOCK_REPORT_CORNERS)
if {[llength $corner] != 1} {
  flow_fail "judge one corner a session, not $corner"
}
load_timed_stage $stage $corner

scaled_global_route $corner
set faults [report_clocks "${stage}_judge_$corner" $corner]

# Power of the clock network at the default activity, for comparing trees
tee -quiet -variable power_text [list report_power -corner $corner -digits 4]
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> clock_power]} {
  flow_fail "no clock row in the power report"
}
flow_note [format "clock network power at %s: %.2f mW at the default activity" $corner [expr {$clock_power * 1000}]]
set file $report_dir/${stage}_judge_${corner}_timing.rpt
report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $file
report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 3 >> $file
flow_note [format "%s judged at %s: setup WNS %.3f ns, hold WNS %.3f ns, %d clock faults" $stage $corner \
  [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] $faults]
