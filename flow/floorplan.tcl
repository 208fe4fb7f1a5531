# Floorplan

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_libraries
read_verilog $::env(NETLIST)
link_design $top_module
read_constraints
check_constraints 1_floorplan

# Sum the cell and macro areas
set cell_area 0.0
set cell_count 0
foreach inst [instances_of_type CORE*] {
  set cell_area [expr {$cell_area + [master_area $inst]}]
  incr cell_count
}
set macro_area 0.0
foreach inst [instances_of_type BLOCK] {
  set macro_area [expr {$macro_area + [master_area $inst]}]
}
flow_note [format "netlist: %d standard cells, %.0f um2; macros %.0f um2" \
  $cell_count $cell_area $macro_area]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Find each edge's smallest length, with a filler beside every side of a
# supply pad that touches another pad
proc is_supply_pad {name} {
  set inst [find_instance $name]
  if {$inst eq "NULL"} {
    flow_fail "pad $name is not in the netlist"
  }
  return [expr {[lsearch -exact $::supply_pad_masters [[$inst getMaster] getName]] >= 0}]
}

proc pad_gaps {pads} {
  set gaps {}
  set count [llength $pads]
  for {set index 0} {$index <= $count} {incr index} {
    set before [expr {$index > 0 && [is_supply_pad [lindex $pads [expr {$index - 1}]]]}]
    set after [expr {$index < $count && [is_supply_pad [lindex $pads $index]]}]
    set inner [expr {$index > 0 && $index < $count}]
    lappend gaps [expr {$inner && ($before || $after) ? $::pad_filler_gap : 0}]
  }
  return $gaps
}

proc edge_length {pads} {
  set length [expr {[llength $pads] * $::pad_width}]
  foreach gap [pad_gaps $pads] {
    set length [expr {$length + $gap}]
  }
  return $length
}

set io_offset [expr {$seal_ring_offset + $bond_pad_size}]
set ring_stack [expr {$ring_core_offset + 2 * $ring_width + $ring_spacing}]
set core_margin [expr {$io_offset + $pad_length + $ring_clearance + $ring_stack}]

# Take the outline frozen at RTL freeze. It must hold the pad ring around
# the core, and the core must start and end on whole rows and sites.
lassign $die_box die_x0 die_y0 die_width die_height
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set row_count [expr {int(round($core_height / $row_height))}]

proc on_grid {value step} {
  return [expr {abs($value / $step - round($value / $step)) < 1e-6}]
}
foreach {value step what} [list $core_x0 $site_width "core x0" $core_width $site_width "core width" \
    $core_y0 $row_height "core y0" $core_height $row_height "core height"] {
  if {![on_grid $value $step]} {
    flow_fail "frozen outline: $what $value is not a whole number of $step um steps"
  }
}
if {$die_x0 != 0 || $die_y0 != 0} {
  flow_fail "frozen outline: the die must start at the origin"
}
if {min($core_x0, $core_y0, $die_width - $core_x1, $die_height - $core_y1) < $core_margin - 1e-6} {
  flow_fail "frozen outline: the core comes closer than $core_margin um to the die edge"
}
set side_length [expr {max([edge_length $pads_west], [edge_length $pads_east])}]
set top_length [expr {max([edge_length $pads_north], [edge_length $pads_south])}]
if {$die_height < 2 * ($io_offset + $corner_size) + $side_length
    || $die_width < 2 * ($io_offset + $corner_size) + $top_length} {
  flow_fail "frozen outline: the pads do not fit the die edges"
}

flow_note [format "die %.0f x %.0f um, core %.2f x %.2f um at (%.2f, %.2f), %d rows (frozen)" \
  $die_width $die_height $core_width $core_height $core_x0 $core_y0 $row_count]
flow_note [format "core area %.3f mm2, %.1f%% utilization by this netlist (%.1f%% at freeze)" \
  [expr {$core_width * $core_height / 1e6}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * $core_utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layers

# Connect the pads' supplies before they are joined by abutment
add_global_connection -net $power_net -pin_pattern {^vdd$} -power
add_global_connection -net $ground_net -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# Spread each edge's spare length evenly over its gaps, in whole filler steps
proc place_edge {row pads edge_span} {
  set gaps [pad_gaps $pads]
  set spare [expr {$edge_span - [edge_length $pads]}]
  set steps [expr {int(floor($spare / $::pad_gap_step + 1e-9))}]
  set gap_count [llength $gaps]
  set position [expr {$::io_offset + $::corner_size}]
  for {set index 0} {$index < [llength $pads]} {incr index} {
    set share [expr {($steps * ($index + 1)) / $gap_count - ($steps * $index) / $gap_count}]
    set position [expr {$position + [lindex $gaps $index] + $share * $::pad_gap_step}]
    place_pad -row $row -location $position [[find_instance [lindex $pads $index]] getName]
    set position [expr {$position + $::pad_width}]
  }
}

set side_span [expr {$die_height - 2 * ($io_offset + $corner_size)}]
set top_span [expr {$die_width - 2 * ($io_offset + $corner_size)}]
place_edge IO_WEST $pads_west $side_span
place_edge IO_EAST $pads_east $side_span
place_edge IO_NORTH $pads_north $top_span
place_edge IO_SOUTH $pads_south $top_span

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

set pad_names [concat $pads_west $pads_east $pads_north $pads_south]
set pad_instances {}
foreach name $pad_names {
  lappend pad_instances [[find_instance $name] getName]
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad_size}]] $pad_instances
remove_io_rows

# Check that every port got its pin on a bond pad
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    flow_fail "port [$bterm getName] has no pin on a bond pad"
  }
}

# Move each signal port's pin from the bond pad's TopMetal2 to its Metal5,
# which the bond pad stacks under it, so that signals keep to the signal
# layers. Supply ports stay on TopMetal2 with the ring.
set port_layer [[ord::get_db_tech] findLayer $signal_layer_max]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $moved $port_layer {*}$box
    }
    $moved setPlacementStatus $status
  }
}

# Place the SRAMs by the die's own plan
source $flow_dir/$floorplan_macro_script

# Tests move macros here to see the checks fail.
if {[llength [info procs floorplan_macro_hook]]} {
  floorplan_macro_hook
}

# Check that the macros lie in the core, on the grid, apart
set core [$block getCoreArea]
set grid_dbu [dbu $manufacturing_grid]
set macros [instances_of_type BLOCK]
set faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  $name lies outside the core"
    incr faults
  }
  foreach {x y} [$inst getOrigin] {}
  if {$x % $grid_dbu || $y % $grid_dbu || [$box xMin] % $grid_dbu || [$box yMin] % $grid_dbu} {
    puts "  $name is off the manufacturing grid"
    incr faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "  $name is not fixed"
    incr faults
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "  [[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
      incr faults
    }
  }
}
if {$faults > 0} {
  flow_fail "$faults illegal macro placements"
}
flow_note "[llength $macros] macros placed legally"

# Keep rows clear of the halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Soft blockages over the SRAM gaps, by the die's own plan
source $flow_dir/$floorplan_channel_script

# Record the plan for the checker and the reports
set plan [open $report_dir/floorplan_plan.tcl w]
foreach {key value} [list \
  cell_count $cell_count cell_area $cell_area macro_area $macro_area \
  die_width $die_width die_height $die_height \
  core_x0 $core_x0 core_y0 $core_y0 core_x1 $core_x1 core_y1 $core_y1 \
  halo_used $halo west_width $west_width east_width $east_width \
  band_height $band_height channel_height $channel_height] {
  puts $plan "set plan_$key $value"
}
close $plan

save_stage 1_floorplan
