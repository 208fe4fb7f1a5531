# Bus leg timing

set checks_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize [file join $checks_dir .. flow]]
source $flow_dir/settings.tcl
source_settings $flow_dir {design floorplan}

set def_file $::env(BUS_DEF)
set stage $::env(BUS_STAGE)
set report_file $::env(BUS_REPORT)
if {$stage ni {placed routed}} {
  puts "bus: FAIL BUS_STAGE is $stage, not placed or routed"
  exit 1
}

# Read the layout at the slow corner
read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach file $liberty_files {
  read_liberty $file
}
read_def $def_file
foreach file [concat $::env(SDC) [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]] {
  read_sdc $file
}
source $rc_script

# Estimated wires on a placed layout. A routed layout takes the flow's
# extraction, with its capacitance scaled to the slow corner as sign-off
# scales it, and its built clock tree. Extraction here would leave every
# wire without capacitance, which made each leg look about 3 ns faster.
set unannotated {}
if {$stage eq "placed"} {
  estimate_parasitics -placement
} else {
  if {![info exists ::env(BUS_SPEF)] || ![file exists $::env(BUS_SPEF)]} {
    puts "bus: FAIL a routed layout needs its extracted parasitics in BUS_SPEF"
    exit 1
  }
  read_spef $::env(BUS_SPEF)
  set_propagated_clock [all_clocks]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found [0-9]+ unannotated drivers} $annotation]} {
    puts "bus: FAIL no parasitic annotation report"
    exit 1
  }
  foreach line [lrange [split $annotation \n] 1 end] {
    set pin [string trim $line]
    if {$pin ne "" && ![string match "Found *" $pin]} {
      dict set unannotated [string map {\\ ""} $pin] 1
    }
  }
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    puts "bus: FAIL no instance $name in the layout"
    exit 1
  }
  return $inst
}

proc centre {name} {
  set box [[find_inst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# Place of a pin, such as a register's Q or an SRAM's address input
proc pin_location {pin} {
  set name [get_full_name $pin]
  set split [string last / $name]
  set inst [find_inst [string range $name 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    puts "bus: FAIL no pin $name in the layout"
    exit 1
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre [$inst getName]]
  }
  return [list [expr {$x / double($::units)}] [expr {$y / double($::units)}]]
}

proc instance_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

# Write one leg: its worst slack, the farthest register pair, the buffers
# and the nets on the worst path to every endpoint
proc report_leg {channel bus lane leg station from_pattern to_pattern} {
  set from [get_cells $from_pattern]
  set to [get_cells $to_pattern]
  puts $channel "leg $bus $lane $leg"
  puts $channel "  station $station"
  puts $channel "  from $from_pattern ([llength $from] instances)"
  puts $channel "  to $to_pattern ([llength $to] instances)"
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts $channel "  paths 0"
    puts $channel "end"
    return
  }
  set ends [find_timing_paths -from $from -to $to -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  puts $channel "  paths [llength $ends]"
  if {[llength $ends] == 0} {
    puts $channel "end"
    return
  }
  set worst [lindex $ends 0]
  puts $channel [format "  worst_slack %.3f" [get_property $worst slack]]
  puts $channel "  worst_path [instance_of [get_property $worst startpoint]] [instance_of [get_property $worst endpoint]]"

  set sum_x 0.0
  set sum_y 0.0
  foreach cell [get_cells $station.*] {
    lassign [centre [get_full_name $cell]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength [get_cells $station.*]]
  puts $channel [format "  station_at %.1f %.1f" [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

  set length 0.0
  set buffers {}
  set most_buffers 0
  set nets {}
  foreach path_end $ends {
    lassign [pin_location [get_property $path_end startpoint]] x0 y0
    lassign [pin_location [get_property $path_end endpoint]] x1 y1
    set length [expr {max($length, abs($x1 - $x0) + abs($y1 - $y0))}]
    set on_path 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin direction] eq "output"} {
        if {[dict exists $::unannotated [get_full_name $pin]]} {
          puts "bus: FAIL leg $bus $lane $leg: net of [get_full_name $pin] has no parasitics"
          exit 1
        }
        lappend nets [get_full_name [get_nets -of_objects $pin]]
        if {[[get_property $cell liberty_cell] is_buffer]} {
          lappend buffers [list [get_full_name $cell] [get_property [get_property $cell liberty_cell] name]]
          incr on_path
        }
      }
    }
    set most_buffers [expr {max($most_buffers, $on_path)}]
  }
  lassign [pin_location [get_property $worst startpoint]] x0 y0
  lassign [pin_location [get_property $worst endpoint]] x1 y1
  puts $channel [format "  length %.1f" $length]
  puts $channel [format "  worst_ends %.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1]
  set buffers [lsort -unique -index 0 $buffers]
  puts $channel "  buffers [llength $buffers] $most_buffers"
  puts $channel "  repeaters [join $buffers]"
  puts $channel "  nets [lsort -unique $nets]"
  puts $channel "end"
}

set channel [open $report_file w]
puts $channel "bus timing of $def_file"
puts $channel "stage $stage"
regexp {sg13g2_stdcell_(\S+)\.lib$} [lindex $liberty_files 0] -> corner
puts $channel "corner $corner"

for {set lane 0} {$lane < $lane_count} {incr lane} {
  set core "u_core.g_lane\[$lane\]"

  # dispatch bus: dispatcher output register, station, lane input register
  set station $core.u_disp_station
  report_leg $channel dispatch $lane source $station u_core.u_dispatch.dl_* $station.*
  report_leg $channel dispatch $lane load $station $station.* $core.u_lane.in_*

  # stream read request: interleaver request register, station, memory pins
  set station $core.u_req_station
  report_leg $channel request $lane source $station u_core.u_interleave.sr_* $station.*
  report_leg $channel request $lane load $station $station.* $core.u_lane.u_stream.u_macro

  # stream read return: capture register, station, interleaver receive register
  set station $core.u_ret_station
  report_leg $channel return $lane source $station $core.u_lane.u_stream.rd_data* $station.*
  report_leg $channel return $lane load $station $station.* u_core.u_interleave.*
}
close $channel
puts "bus: wrote $report_file"
