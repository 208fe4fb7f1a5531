# Placement, repair and placed reports

source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_stitch

# Guides of the die, if it has any, hold only for global placement
if {$placement_guide_script ne ""} {
  source $flow_dir/$placement_guide_script
  apply_placement_guides
}

# Place again from the stitched places, by timing where the placer takes it
set timing_driven {}
if {$place_timing_driven} {
  set timing_driven -timing_driven
}
if {[catch {global_placement {*}$timing_driven -skip_initial_place -density $place_density \
      -keep_resize_below_overflow $place_keep_repair_overflow -random_seed 1} message]} {
  if {$timing_driven eq ""} {
    flow_fail "global placement: $message"
  }
  flow_note "timing-driven placement failed ($message); placing by wire length"
  global_placement -skip_initial_place -density $place_density -random_seed 1
}
if {$placement_guide_script ne ""} {
  release_placement_guides
}

# Move each bus station register halfway from the driver of its data input
# to the middle of its loads. Wire length alone leaves a register between
# two point-to-point nets anywhere on its route, and the stations had been
# left at the interleaver's end, so that one leg ran the whole route. A
# register with more loads than the fanout limit goes to the middle of its
# loads, where its buffer tree starts. Where the halfway point lies on a
# macro or its halo, the nearest free point on the line is taken.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set clearance [expr {[info exists plan_halo_used] ? $plan_halo_used : $macro_halo}]
set macro_boxes {}
foreach inst [instances_of_type BLOCK] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - [dbu $clearance]}] [expr {[$box yMin] - [dbu $clearance]}] \
    [expr {[$box xMax] + [dbu $clearance]}] [expr {[$box yMax] + [dbu $clearance]}]]
}

proc free_point {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

set moved 0
set kept 0
set station_shift 0.0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach station $station_names {
    set prefix "u_core.g_lane\[$lane\].$station."
    foreach inst [instances_of_type CORE*] {
      if {[string first $prefix [plain_name [$inst getName]]] != 0 || ![[$inst getMaster] isSequential]} {
        continue
      }
      set data_pin [$inst findITerm D]
      if {$data_pin eq "NULL" || [$data_pin getNet] eq "NULL"} {
        incr kept
        continue
      }
      set data_net [$data_pin getNet]
      set source {}
      foreach iterm [$data_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [pin_point $iterm]
        }
      }
      set load_x {}
      set load_y {}
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
          lassign [pin_point $iterm] x y
          lappend load_x $x
          lappend load_y $y
        }
      }
      if {$source eq "" || [llength $load_x] == 0} {
        incr kept
        continue
      }
      set sink [list [median $load_x] [median $load_y]]
      set share [expr {[llength $load_x] > $max_fanout ? 1.0 : 0.5}]
      set target {}
      foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set t [expr {min(1.0, max(0.0, $share + 0.05 * $step))}]
        set x [expr {round([lindex $source 0] + $t * ([lindex $sink 0] - [lindex $source 0]))}]
        set y [expr {round([lindex $source 1] + $t * ([lindex $sink 1] - [lindex $source 1]))}]
        if {[free_point $x $y]} {
          set target [list $x $y]
          break
        }
      }
      if {$target eq ""} {
        incr kept
        continue
      }
      lassign [$inst getLocation] old_x old_y
      set box [$inst getBBox]
      set x [expr {[lindex $target 0] - [$box dx] / 2}]
      set y [expr {[lindex $target 1] - [$box dy] / 2}]
      set station_shift [expr {max($station_shift, [um [expr {abs($x - $old_x) + abs($y - $old_y)}]])}]
      $inst setLocation $x $y
      incr moved
    }
  }
}
flow_note [format "stations: %d registers moved halfway along their routes (at most %.0f um), %d kept" \
  $moved $station_shift $kept]

# The point in front of an SRAM pin, just clear of the halo
proc pin_front_y {box pin_y} {
  set gap [expr {[dbu $::read_register_gap] + [dbu $::clearance]}]
  if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
    return [expr {[$box yMin] - $gap}]
  }
  return [expr {[$box yMax] + $gap}]
}

# Put each register that an SRAM output feeds straight into its D pin in
# front of that pin, just clear of the halo. The read leaves the macro
# within about 0.5 ns of the next edge at the slow corner, so these
# registers take no logic and as little wire as the halo allows.
set read_moved 0
set read_shift 0.0
foreach macro [instances_of_type BLOCK] {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [pin_point $iterm] pin_x pin_y
    set front_y [pin_front_y $box $pin_y]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D" || ![[$inst getMaster] isSequential]} {
        continue
      }
      set cell [$inst getBBox]
      set x [expr {$pin_x - [$cell dx] / 2}]
      set y [expr {$front_y - [$cell dy] / 2}]
      lassign [$inst getLocation] old_x old_y
      set read_shift [expr {max($read_shift, [um [expr {abs($x - $old_x) + abs($y - $old_y)}]])}]
      $inst setLocation $x $y
      incr read_moved
    }
  }
}
flow_note [format "SRAM reads: %d registers put in front of their pins (moved at most %.0f um)" \
  $read_moved $read_shift]

# A read register behind a select of two SRAMs, such as the compact die's
# coefficient banks, goes with its select cells to the middle between the
# two outputs, just clear of both halos. The banks face each other across
# the channel, so that point lies in the channel between their pins.
if {[info exists read_select_depth]} {
  set fronts {}
  foreach macro [instances_of_type BLOCK] {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [pin_point $iterm] pin_x pin_y
      set front_y [pin_front_y $box $pin_y]

      # walk forward through the select cells to the registers
      set cells [list [list [$iterm getNet] {}]]
      for {set depth 0} {$depth <= $read_select_depth && [llength $cells] > 0} {incr depth} {
        set next {}
        foreach entry $cells {
          lassign $entry net path
          foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal]} {
              continue
            }
            if {[[$inst getMaster] isSequential]} {
              if {[[$load getMTerm] getName] eq "D" && $depth > 0} {
                dict lappend fronts [$inst getName] [list $pin_x $front_y $path [$macro getName]]
              }
              continue
            }
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [list [$output getNet] [concat $path [list [$inst getName]]]]
              }
            }
          }
        }
        set cells $next
      }
    }
  }
  set select_moved 0
  dict for {name points} $fronts {
    if {[llength $points] != 2 || [lindex $points 0 3] eq [lindex $points 1 3]} {
      continue
    }
    lassign $points first second
    set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
    set y [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
    foreach cell_name [lsort -unique [concat $name [lindex $first 2] [lindex $second 2]]] {
      set inst [[ord::get_db_block] findInst $cell_name]
      set cell [$inst getBBox]
      $inst setLocation [expr {round($x - [$cell dx] / 2)}] [expr {round($y - [$cell dy] / 2)}]
    }
    incr select_moved
  }
  flow_note "SRAM selects: $select_moved read registers put between their two SRAMs' outputs"
}

# Put each clock gate at the middle of the registers that it clocks, so
# that its subtree stays compact and whole leaf buffers stop with it. The
# placer leaves a gate between its registers and its enable logic, and the
# station gates where their registers were before they moved.
set gates_moved 0
set gate_shift 0.0
foreach inst [instances_of_type CORE*] {
  if {[lsearch -exact $clock_gate_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set load_x {}
  set load_y {}
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_point $iterm] x y
      lappend load_x $x
      lappend load_y $y
    }
  }
  if {[llength $load_x] == 0} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] old_x old_y
  set x [expr {round([median $load_x]) - [$box dx] / 2}]
  set y [expr {round([median $load_y]) - [$box dy] / 2}]
  if {![free_point $x $y]} {
    continue
  }
  set gate_shift [expr {max($gate_shift, [um [expr {abs($x - $old_x) + abs($y - $old_y)}]])}]
  $inst setLocation $x $y
  incr gates_moved
}
flow_note [format "clock gates: %d moved to the middle of their registers (at most %.0f um)" \
  $gates_moved $gate_shift]

# Spare clusters, legalized with the logic below
source $flow_dir/spares.tcl

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_data_wire_um

# Split any scan_en net that repair left over the fanout limit: a buffer
# that repair adds for capacitance can keep a dozen loads. Loads are taken
# in groups of neighbours, each behind a buffer of its own.
proc scan_enable_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [[$load getMaster] isSequential]
          || [lsearch -exact $::clock_gate_masters [[$load getMaster] getName]] >= 0} {
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set enable_root [[[find_instance $scan_enable_pad] findITerm p2c] getNet]
set split_buffers 0
foreach net [scan_enable_nets $enable_root] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_point $iterm] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set loads [lsort -real -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
    set group [lrange $loads $first [expr {$first + $max_fanout - 1}]]
    set pins {}
    set x 0.0
    set y 0.0
    foreach load $group {
      set iterm [lindex $load 0]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set x [expr {$x + [um [lindex $load 1]] / [llength $group]}]
      set y [expr {$y + [um [lindex $load 2]] / [llength $group]}]
    }
    set name "scan_en_split_[incr split_buffers]"
    insert_buffer -buffer_cell $scan_enable_split_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name $name
  }
}
flow_note "scan_en tree: $split_buffers buffers added to split nets over the fanout limit"
detailed_placement

# Hold the spare clusters where they now stand. Their flops and clock
# gates carry no dont_touch, and legalization after the tree had pushed
# a spare flop 75 um from its cluster.
set spares_held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares_held
  }
}
flow_note "spares: $spares_held cells held in place"
if {[catch {check_placement -verbose -report_file_name $report_dir/6_place_check.rpt} message]} {
  flow_fail "check_placement: $message"
}
check_constraints 6_place

# scan_en must reach its flops through a buffer tree within the fanout limit
set enable_root [[[find_instance $scan_enable_pad] findITerm p2c] getNet]
set worst_fanout 0
set tree_nets [list $enable_root]
set tree_count 0
while {[llength $tree_nets] > 0} {
  set net [lindex $tree_nets 0]
  set tree_nets [lrange $tree_nets 1 end]
  incr tree_count
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set load [$iterm getInst]
    if {[[$load getMaster] isSequential] || [lsearch -exact $clock_gate_masters [[$load getMaster] getName]] >= 0} {
      continue
    }
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tree_nets [$output getNet]
      }
    }
  }
  if {$fanout > $worst_fanout} {
    set worst_fanout $fanout
    set worst_net $net
  }
}
if {$worst_fanout > $max_fanout} {
  foreach iterm [$worst_net getITerms] {
    puts "  [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
  }
  flow_fail "scan_en tree has a net with fanout $worst_fanout, over $max_fanout ([plain_name [$worst_net getName]])"
}
flow_note "scan_en tree: $tree_count nets, fanout at most $worst_fanout"

save_stage 6_place

# Timing at the slow corner, ideal clocks
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $report_dir/6_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/6_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_place_limits.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
flow_note [format "setup WNS %.3f ns, TNS %.3f ns (goal WNS %.2f ns)" $wns $tns $wns_goal]
flow_note [format "hold WNS %.3f ns before the clock tree" [sta::worst_slack -min]]

# Worst endpoints by unit, so the RTL owners see their own paths
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end \
  -digits 3 > $report_dir/6_place_endpoints.rpt
proc unit_of {name} {
  set name [plain_name $name]
  foreach unit $::units {
    if {[string first "u_core.$unit." $name] == 0} {
      return $unit
    }
  }
  if {[string match u_core.* $name]} {
    return core
  }
  return top
}
set channel [open $report_dir/6_place_endpoints.rpt]
set endpoint_lines [split [read $channel] \n]
close $channel
array set unit_slacks {}
foreach line $endpoint_lines {
  if {![regexp {^(\S+)/\S+ .*\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line \
        -> endpoint required arrival slack]} {
    continue
  }
  lappend unit_slacks([unit_of $endpoint]) [list $slack [lindex $line 0]]
}
set summary_file $report_dir/6_place_units.rpt
set summary [open $summary_file w]
puts $summary [format "%-12s %9s %8s  %s" unit "worst ns" failing "worst endpoint"]
foreach unit [lsort [array names unit_slacks]] {
  set slacks [lsort -real -index 0 $unit_slacks($unit)]
  set unit_slacks($unit) $slacks
  set failing 0
  foreach entry $slacks {
    if {[lindex $entry 0] < 0} {
      incr failing
    }
  }
  lassign [lindex $slacks 0] slack endpoint
  puts $summary [format "%-12s %9.3f %8d  %s" $unit $slack $failing $endpoint]
}
close $summary
foreach unit [lsort [array names unit_slacks]] {
  set summary [open $summary_file a]
  puts $summary "\n== $unit: worst endpoints"
  foreach entry [lrange $unit_slacks($unit) 0 [expr {$unit_path_count - 1}]] {
    puts $summary [format "%9.3f  %s" {*}$entry]
  }
  close $summary
  report_checks -path_delay max -to [get_pins [lindex $unit_slacks($unit) 0 1]] -format full \
    -fields {fanout} -digits 3 >> $summary_file
}
flow_note "worst paths by unit in $report_dir/6_place_units.rpt"

# Congestion estimate from a trial global route
set routable [hook_routability $congestion_iterations $report_dir/6_place_congestion.rpt]
flow_note "global route trial: [expr {$routable ? {routes} : {overflows}}]"

# Utilization after placement
set cell_area 0.0
foreach inst [instances_of_type CORE*] {
  set cell_area [expr {$cell_area + [master_area $inst]}]
}
set macro_area 0.0
foreach inst [instances_of_type BLOCK] {
  set macro_area [expr {$macro_area + [master_area $inst]}]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
flow_note [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Static IR drop with sources only at the core supply pads, on the
# core-side pin of each, at the default switching activity
report_power > $report_dir/6_place_power.rpt
set supply_pads($power_net) sg13g2_IOPadVdd
set supply_pads($ground_net) sg13g2_IOPadVss
foreach net [list $power_net $ground_net] {
  set source_file $report_dir/6_place_sources_$net.txt
  set sources [open $source_file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $supply_pads($net)} {
      continue
    }
    set pin [$inst findITerm [string tolower $net]]
    set die [[ord::get_db_block] getDieArea]
    set best ""
    foreach mpin [[$pin getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        [$inst getTransform] apply $rect
        set distance [expr {abs([$rect xCenter] - [$die xCenter]) + abs([$rect yCenter] - [$die yCenter])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $rect]
        }
      }
    }
    set rect [lindex $best 1]
    set size [expr {min([um [$rect dx]], [um [$rect dy]])}]
    puts $sources [format "%.3f, %.3f, %.3f, %.3f" [um [$rect xCenter]] [um [$rect yCenter]] \
      $size [expr {$net eq $power_net ? $supply_voltage : 0.0}]]
  }
  close $sources
  tee -variable ir_log [list analyze_power_grid -net $net -vsrc $source_file \
    -voltage_file $report_dir/6_place_ir_$net.csv]
  if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $ir_log -> drop]} {
    flow_fail "no IR drop result for $net"
  }
  flow_note [format "static IR drop on %s: %.2f%% (aim %.1f%%)" $net $drop $ir_drop_limit_pct]
}

# Report where each bus station landed, and in which lane band (lane 0
# north)
set stations [open $report_dir/6_place_stations.rpt w]
puts $stations [format "%-30s %6s %9s %9s %5s" station cells "x um" "y um" band]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach station $station_names {
    set prefix "u_core.g_lane\[$lane\].$station."
    set count 0
    set x 0.0
    set y 0.0
    foreach inst [instances_of_type CORE*] {
      if {[string first $prefix [plain_name [$inst getName]]] == 0} {
        foreach {cx cy} [$inst getLocation] {}
        set x [expr {$x + [um $cx]}]
        set y [expr {$y + [um $cy]}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set band [expr {int(($plan_core_y1 - $y) / $plan_band_height)}]
    puts $stations [format "%-30s %6d %9.1f %9.1f %5d" "g_lane\[$lane\].$station" $count $x $y $band]
  }
}
close $stations
flow_note "station places in $report_dir/6_place_stations.rpt"
