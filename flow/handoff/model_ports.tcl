# Port slack of a timing model on the board

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/settings.tcl
source_settings $flow_dir {design cts}

set corner $::env(HANDOFF_CORNER)
set output_file $::env(HANDOFF_OUTPUT)

# Read the corner's cells for the board drivers, then the model
foreach file $liberty_files {
  read_liberty [string map [dict get $corner_view_names $corner] $file]
}
read_liberty $::env(HANDOFF_MODEL)
read_verilog $::env(HANDOFF_BOARD)
link_design $::env(HANDOFF_BOARD_TOP)

# Time the model with the board's constraints. Clocks are propagated so
# that out_clk takes its latency from the model's arc.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Worst slack of each port at setup and hold
set channel [open $output_file w]
puts $channel "port,check,slack_ns"
set count 0
foreach {direction ports} {from {in_data[*] in_valid} to {in_ready out_data[*] out_valid}} {
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        puts "model: FAIL: no $check path $direction $name"
        exit 1
      }
      puts $channel [format "%s,%s,%.4f" $name $check [get_property [lindex $paths 0] slack]]
      incr count
    }
  }
}
close $channel
puts "model: $count port slacks of [file tail $::env(HANDOFF_MODEL)] at $corner"
