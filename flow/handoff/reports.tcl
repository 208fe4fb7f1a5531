# Timing report of one mode and corner

source [file join [file dirname [info script]] .. common.tcl]
set backend_stage handoff
source $flow_dir/report_clock.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set report_file $::env(HANDOFF_REPORT)
set spef $::env(HANDOFF_SPEF)

# Load this corner alone, with the mode's own constraints and the corner's
# parasitics, as sign-off times it
load_timed_stage chip [list $corner]
check_constraints handoff_${mode}_$corner
read_spef $spef

# Port groups by the side of the board that they face. Each group's
# budget is read off its worst paths, as the mode's SDC sets it.
set port_groups(func) {
  "coefficient input" from {in_data[*] in_valid} "in_clk at its pin"
  "input ready" to {in_ready} "in_clk at its pin"
  "compressed output" to {out_data[*] out_valid} "out_clk at its pin"
  "status outputs" to {status_busy status_error} "no clock"
  "asynchronous inputs" from {rst_n out_ready scan_in[*]} "no clock"
}
set port_groups(shift) {
  "scan input" from {scan_in[*]} "clk at its pin"
  "outputs" to {in_ready out_clk out_data[*] out_valid status_busy status_error scan_out[*]} "clk at its pin"
  "functional inputs" from {in_data[*] in_valid out_ready rst_n} "no clock"
}
set port_groups(capture) {
  "tester inputs" from {in_data[*] in_valid out_ready scan_in[*]} "clk at its pin"
  "scan enable" from {scan_en} "clk at its pin"
  "outputs" to {in_ready out_clk out_data[*] out_valid status_busy status_error scan_out[*]} "clk at its pin"
  "reset" from {rst_n} "no clock"
}

# The 140 MHz grade's ports face the board as the 117.6 MHz grade's do
set port_groups(func_140) $port_groups(func)

if {![info exists port_groups($mode)]} {
  flow_fail "no port groups for mode $mode"
}

# External delay or delay bound of a path, from its report, with the sign
# that the SDC gives it
proc path_budget {text} {
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+(max|min)_delay} $text -> value kind]} {
    return [format "%s_delay %.3f ns" $kind $value]
  }
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*(input|output) external delay} $text -> value side]} {
    if {$side eq "output" && $value != 0} {
      set value [expr {-$value}]
    }
    return [format "%s delay %.3f ns" $side $value]
  }
  return ""
}

proc slack_text {value} {
  if {$value eq "" || [string match -nocase *inf* $value]} {
    return "-"
  }
  return [format %.3f $value]
}

# Worst slack, total negative slack and failing endpoints of a path group
proc group_figures {group delay} {
  set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst] == 0} {
    return {}
  }
  set failing [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  set endpoints [llength [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1]]
  return [list [get_property [lindex $worst 0] slack] $total [llength $failing] $endpoints]
}

set report [open $report_file w]
puts $report "timing of mode $mode at corner $corner"
puts $report "parasitics [file tail $spef], constraints [file tail $::env(SDC)], clocks propagated\n"

# Summary of every path group
puts $report "== summary\n"
puts $report [format "%-14s %-5s %10s %10s %8s %10s" group check "WNS ns" "TNS ns" failing endpoints]
set timed {}
foreach group [sta::path_group_names] {
  foreach {delay check} {max setup min hold} {
    set figures [group_figures $group $delay]
    if {[llength $figures] == 0} {
      continue
    }
    lassign $figures worst total failing endpoints
    puts $report [format "%-14s %-5s %10s %10.3f %8d %10d" [string map {" " _} $group] $check \
      [slack_text $worst] $total $failing $endpoints]
    flow_note [format "%s %s, %s %s: WNS %s ns, TNS %.3f ns, %d of %d endpoints failing" \
      $mode $corner $group $check [slack_text $worst] $total $failing $endpoints]
    lappend timed [list $group $delay $check]
  }
}
if {[llength $timed] == 0} {
  flow_fail "no path group has a timed path"
}
puts $report "\nend of summary"

# Worst paths of each group, the worst in full
puts $report "\n== worst paths\n"
foreach entry $timed {
  lassign $entry group delay check
  puts $report "-- group $group, $check\n"
  tee -quiet -variable text [list report_checks -path_group [list $group] -path_delay $delay -group_path_count 1 \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 3]
  puts $report $text
  tee -quiet -variable text [list report_checks -path_group [list $group] -path_delay $delay -group_path_count 10 \
    -endpoint_path_count 1 -format end -digits 3]
  puts $report $text
}

# Ports by group against their board budgets
puts $report "\n== ports\n"
foreach {name direction ports reference} $port_groups($mode) {
  set objects [get_ports $ports]
  if {[llength $objects] == 0} {
    flow_fail "port group $name matches no port"
  }
  set rows {}
  set worst {max {} min {}}
  foreach port [lsort -dictionary [lmap object $objects {get_full_name $object}]] {
    set row [list $port]
    set other ""
    foreach delay {max min} {
      set paths [find_timing_paths -$direction [get_ports $port] -path_delay $delay -group_path_count 1]
      set slack ""
      if {[llength $paths] > 0} {
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set end [expr {$direction eq "from" ? "endpoint" : "startpoint"}]
        set other [get_full_name [get_property $path $end]]
        if {[dict get $worst $delay] eq "" || $slack < [lindex [dict get $worst $delay] 1]} {
          dict set worst $delay [list $port $slack]
        }
      }
      lappend row [slack_text $slack]
    }
    lappend rows [format "%-16s %10s %10s  %s" {*}$row [plain_name $other]]
  }
  set paths {}
  set budgets {}
  foreach {delay check} {max setup min hold} {
    if {[dict get $worst $delay] eq ""} {
      lappend budgets "no $check check"
      continue
    }
    set port [lindex [dict get $worst $delay] 0]
    tee -quiet -variable text [list report_checks -$direction [get_ports $port] -path_delay $delay \
      -format full_clock_expanded -fields {fanout capacitance slew} -digits 3]
    lappend paths $text
    set budget [path_budget $text]
    if {$budget eq ""} {
      flow_fail "the worst $check path of port group $name shows no external delay or bound"
    }
    lappend budgets "$check $budget"
  }
  puts $report "-- $name, against $reference: [join $budgets {, }]\n"
  puts $report [format "%-16s %10s %10s  %s" port "setup ns" "hold ns" "register"]
  puts $report [join $rows \n]
  puts $report "\n[join $paths \n]"
}

# Electrical limits
puts $report "\n== limits\n"
tee -quiet -variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
puts $report [expr {[string trim $text] eq "" ? "no slew, capacitance or fanout violations" : $text}]

# Clocks: insertion delay, skew and the SRAM clock advance
puts $report "\n== clocks\n"
set clock_faults [report_clocks handoff_${mode}_$corner [list $corner]]
set channel [open $report_dir/handoff_${mode}_${corner}_clock.rpt]
puts $report [read $channel]
close $channel
puts $report "end of report"
close $report
flow_note "wrote [file tail $report_file], $clock_faults clock faults"
