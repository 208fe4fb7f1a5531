# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]

# Route grid over the core, blocked on the macros and their halos
set grid [dbu $spare_reach_grid_um]
set core [$block getCoreArea]
set grid_x0 [$core xMin]
set grid_y0 [$core yMin]
set grid_columns [expr {int(ceil(double([$core dx]) / $grid))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $grid))}]

# Mark the grid cells whose centres lie inside a box
proc mark_cells {name x0 y0 x1 y1} {
  upvar #0 $name cells
  for {set column [expr {max(0, ($x0 - $::grid_x0) / $::grid)}]} \
      {$column < $::grid_columns && $column <= ($x1 - $::grid_x0) / $::grid} {incr column} {
    set x [expr {$::grid_x0 + ($column * 2 + 1) * $::grid / 2}]
    if {$x <= $x0 || $x >= $x1} {
      continue
    }
    for {set row [expr {max(0, ($y0 - $::grid_y0) / $::grid)}]} \
        {$row < $::grid_rows && $row <= ($y1 - $::grid_y0) / $::grid} {incr row} {
      set y [expr {$::grid_y0 + ($row * 2 + 1) * $::grid / 2}]
      if {$y > $y0 && $y < $y1} {
        lset cells [expr {$row * $::grid_columns + $column}] 1
      }
    }
  }
}

set grid_blocked [lrepeat [expr {$grid_columns * $grid_rows}] 0]
set halo [dbu [expr {[info exists plan_halo_used] ? $plan_halo_used : $macro_halo}]]
set keepouts {}
foreach inst [instances_of_type BLOCK] {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lappend keepouts $keepout
  mark_cells grid_blocked {*}$keepout
}

# Cells where no cell can be placed: the route blockages and the
# placement blockages, which cover the gaps between the macros
set grid_unplaceable $grid_blocked
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark_cells grid_unplaceable [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc cell_point {cell} {
  set column [expr {$cell % $::grid_columns}]
  set row [expr {$cell / $::grid_columns}]
  return [list [expr {$::grid_x0 + ($column * 2 + 1) * $::grid / 2}] \
    [expr {$::grid_y0 + ($row * 2 + 1) * $::grid / 2}]]
}

# Grid cell of a point. Global placement leaves some registers on a halo
# or a placement blockage, where the legalizer will not keep them, so such
# a point takes the nearest cell where cells can be placed.
proc grid_cell {x y} {
  set column [expr {min($::grid_columns - 1, max(0, ($x - $::grid_x0) / $::grid))}]
  set row [expr {min($::grid_rows - 1, max(0, ($y - $::grid_y0) / $::grid))}]
  for {set reach 0} {$reach <= $::grid_columns + $::grid_rows} {incr reach} {
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      set dy [expr {$reach - abs($dx)}]
      foreach step [lsort -unique [list $dy [expr {-$dy}]]] {
        set c [expr {$column + $dx}]
        set r [expr {$row + $step}]
        if {$c >= 0 && $c < $::grid_columns && $r >= 0 && $r < $::grid_rows
            && ![lindex $::grid_unplaceable [expr {$r * $::grid_columns + $c}]]} {
          return [expr {$r * $::grid_columns + $c}]
        }
      }
    }
  }
  flow_fail "spares: no placeable cell near ([um $x], [um $y])"
}

# Steps from the nearest source cell to every cell, -1 where no route
# reaches
proc route_steps {sources} {
  set columns $::grid_columns
  set total [llength $::grid_blocked]
  set steps [lrepeat $total -1]
  set queue {}
  foreach cell $sources {
    lset steps $cell 0
    lappend queue $cell
  }
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set cell [lindex $queue $head]
    set next [expr {[lindex $steps $cell] + 1}]
    set column [expr {$cell % $columns}]
    set neighbours [list [expr {$cell - $columns}] [expr {$cell + $columns}]]
    if {$column > 0} {
      lappend neighbours [expr {$cell - 1}]
    }
    if {$column < $columns - 1} {
      lappend neighbours [expr {$cell + 1}]
    }
    foreach neighbour $neighbours {
      if {$neighbour < 0 || $neighbour >= $total || [lindex $steps $neighbour] >= 0
          || [lindex $::grid_blocked $neighbour]} {
        continue
      }
      lset steps $neighbour $next
      lappend queue $neighbour
    }
  }
  return $steps
}

proc steps_at {table cell} {
  set steps [lindex $table $cell]
  return [expr {$steps < 0 ? 1000000 : $steps}]
}

# Member cell whose farthest member is nearest by route. Start from the
# extremes of the diagonals, and while the farthest member from the pick
# is not among them, add it and pick again, up to 16 extremes.
proc best_centre {cells} {
  set cells [lsort -unique -integer $cells]
  set sums {}
  set differences {}
  foreach cell $cells {
    set column [expr {$cell % $::grid_columns}]
    set row [expr {$cell / $::grid_columns}]
    lappend sums [list $cell [expr {$column + $row}]]
    lappend differences [list $cell [expr {$column - $row}]]
  }
  set extremes {}
  foreach ranked [list [lsort -integer -index 1 $sums] [lsort -integer -index 1 $differences]] {
    lappend extremes [lindex $ranked 0 0] [lindex $ranked end 0]
  }
  set extremes [lsort -unique -integer $extremes]
  set tables [lmap extreme $extremes {route_steps [list $extreme]}]
  while 1 {
    set best [lindex $cells 0]
    set best_far 1000000
    foreach cell $cells {
      set far 0
      foreach table $tables {
        set far [expr {max($far, [steps_at $table $cell])}]
      }
      if {$far < $best_far} {
        set best $cell
        set best_far $far
      }
    }
    set table [route_steps [list $best]]
    set farthest $best
    foreach cell $cells {
      if {[steps_at $table $cell] > [steps_at $table $farthest]} {
        set farthest $cell
      }
    }
    if {[lsearch -exact -integer $extremes $farthest] >= 0 || [llength $extremes] >= 16} {
      return [list $best $table [steps_at $table $farthest]]
    }
    lappend extremes $farthest
    lappend tables [route_steps [list $farthest]]
  }
}

# Centres that keep the farthest register close by route: start at the
# register nearest the median, add the register farthest from every
# centre until there are enough, then move each centre to the best place
# among its own registers and reassign, a few rounds.
proc spare_centres {cells count} {
  set columns [lsort -integer [lmap cell $cells {expr {$cell % $::grid_columns}}]]
  set rows [lsort -integer [lmap cell $cells {expr {$cell / $::grid_columns}}]]
  set middle_column [lindex $columns [expr {[llength $columns] / 2}]]
  set middle_row [lindex $rows [expr {[llength $rows] / 2}]]
  set first [lindex $cells 0]
  set first_offset 1000000
  foreach cell $cells {
    set offset [expr {abs($cell % $::grid_columns - $middle_column) + abs($cell / $::grid_columns - $middle_row)}]
    if {$offset < $first_offset} {
      set first $cell
      set first_offset $offset
    }
  }
  set centres [list $first]
  set tables [list [route_steps [list $first]]]
  set nearest [lmap cell $cells {steps_at [lindex $tables 0] $cell}]
  while {[llength $centres] < $count} {
    set farthest 0
    for {set i 1} {$i < [llength $cells]} {incr i} {
      if {[lindex $nearest $i] > [lindex $nearest $farthest]} {
        set farthest $i
      }
    }
    set centre [lindex $cells $farthest]
    set table [route_steps [list $centre]]
    lappend centres $centre
    lappend tables $table
    set nearest [lmap cell $cells steps $nearest {expr {min($steps, [steps_at $table $cell])}}]
  }

  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat [llength $centres] {}]
    foreach cell $cells {
      set best 0
      for {set i 1} {$i < [llength $centres]} {incr i} {
        if {[steps_at [lindex $tables $i] $cell] < [steps_at [lindex $tables $best] $cell]} {
          set best $i
        }
      }
      lset members $best [concat [lindex $members $best] $cell]
    }
    set moved 0
    for {set i 0} {$i < [llength $centres]} {incr i} {
      set group [lindex $members $i]
      if {[llength $group] == 0} {
        continue
      }
      set radius 0
      foreach cell $group {
        set radius [expr {max($radius, [steps_at [lindex $tables $i] $cell])}]
      }
      lassign [best_centre $group] centre table best_radius
      if {$best_radius < $radius} {
        lset centres $i $centre
        lset tables $i $table
        incr moved
      }
    }
    if {$moved == 0} {
      break
    }
  }
  return $centres
}

# Collect the registers of each group
array set group_cells {}
array set group_names {}
foreach inst [instances_of_type CORE*] {
  set master [$inst getMaster]
  if {![$master isSequential] || [lsearch -exact $clock_gate_masters [$master getName]] >= 0} {
    continue
  }
  set name [plain_name [$inst getName]]
  foreach {group units count} $spare_groups {
    foreach unit $units {
      if {[string first * $unit] >= 0 ? [string match "u_core.$unit" $name]
          : [string first "u_core.$unit." $name] == 0} {
        set box [$inst getBBox]
        lappend group_cells($group) [grid_cell [$box xCenter] [$box yCenter]]
        lappend group_names($group) $name
      }
    }
  }
}

# Sum the cell area on the route grid
set grid_used [lrepeat [llength $grid_blocked] 0.0]
foreach inst [instances_of_type CORE*] {
  set box [$inst getBBox]
  set c [expr {min($grid_columns - 1, max(0, ([$box xCenter] - $grid_x0) / $grid))}]
  set r [expr {min($grid_rows - 1, max(0, ([$box yCenter] - $grid_y0) / $grid))}]
  set cell [expr {$r * $grid_columns + $c}]
  lset grid_used $cell [expr {[lindex $grid_used $cell] + [master_area $inst]}]
}

# Cell near a centre with the least cell area in a 40 x 24 um window around
# it. Centres lie on registers, where the logic can be too dense to take a
# cluster, and the legalizer would then string its cells along a row. Each
# step away costs as much as 1 um2 of cells, and a cell that takes no
# placement or lies outside the core counts as full.
proc roomiest_cell {centre} {
  set full [expr {$::spare_reach_grid_um * $::spare_reach_grid_um}]
  set centre_column [expr {$centre % $::grid_columns}]
  set centre_row [expr {$centre / $::grid_columns}]
  set best $centre
  set best_score 1e9
  for {set dx -6} {$dx <= 6} {incr dx} {
    for {set dy -6} {$dy <= 6} {incr dy} {
      set column [expr {$centre_column + $dx}]
      set row [expr {$centre_row + $dy}]
      if {$column < 0 || $column >= $::grid_columns || $row < 0 || $row >= $::grid_rows
          || [lindex $::grid_unplaceable [expr {$row * $::grid_columns + $column}]]} {
        continue
      }
      set score [expr {abs($dx) + abs($dy)}]
      for {set c [expr {$column - 5}]} {$c < $column + 5} {incr c} {
        for {set r [expr {$row - 3}]} {$r < $row + 3} {incr r} {
          set cell [expr {$r * $::grid_columns + $c}]
          if {$c < 0 || $c >= $::grid_columns || $r < 0 || $r >= $::grid_rows || [lindex $::grid_unplaceable $cell]} {
            set score [expr {$score + $full}]
          } else {
            set score [expr {$score + [lindex $::grid_used $cell]}]
          }
        }
      }
      if {$score < $best_score} {
        set best [expr {$row * $::grid_columns + $column}]
        set best_score $score
      }
    }
  }
  return $best
}

# Create each cluster in rows around its centre. The gate's clock joins
# the core clock before the tree is built, the flops are clocked by the
# gate, and every other input is tied low.
set core_clock [[[find_instance $clock_pad] findITerm p2c] getNet]
if {$core_clock eq "NULL"} {
  flow_fail "spares: $clock_pad drives no core clock net"
}
set row [dbu $row_height]
set spare_count 0
set cluster_count 0
set tie_count 0
set spare_area 0.0
set worst_reach -1
set worst_register ""
set tie_master [$db findMaster $spare_tie_cell]
set free_cells [dict create]
foreach {group units count} $spare_groups {
  if {![info exists group_cells($group)]} {
    flow_fail "spares: no registers found for group $group ($units)"
  }
  set index 0
  set cluster_cells {}
  foreach centre [spare_centres $group_cells($group) $count] {
    set centre [roomiest_cell $centre]
    lassign [cell_point $centre] x y
    set prefix "spare_${group}_${index}"
    set cells {}
    foreach {master_name copies} $spare_cluster_cells {
      set kind [regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1}]
      for {set copy 0} {$copy < $copies} {incr copy} {
        lappend cells [list "${prefix}_${kind}_$copy" $master_name]
      }
    }
    set gated_clock [odb::dbNet_create $block "${prefix}_gated_clock"]
    set pins {}
    set placed {}
    foreach cell $cells {
      lassign $cell name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        flow_fail "spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      set gate [expr {[lsearch -exact $clock_gate_masters $master_name] >= 0}]
      if {$gate || [$master isSequential]} {
        dict set free_cells $name 1
      }
      lappend placed $inst
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$gate && [$iterm isOutputSignal]} {
          $iterm connect $gated_clock
        } elseif {$pin eq $spare_clock_pin && $gate} {
          $iterm connect $core_clock
        } elseif {$pin eq $spare_clock_pin && [$master isSequential]} {
          $iterm connect $gated_clock
        } elseif {[$iterm isInputSignal]} {
          lappend pins $iterm
        }
      }
      set spare_area [expr {$spare_area + [master_area $inst]}]
      incr spare_count
    }
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
      set tie_index [expr {$first / $spare_tie_fanout}]
      set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$tie_index"]
      lappend placed $tie
      set net [odb::dbNet_create $block "${prefix}_low_$tie_index"]
      [$tie findITerm $spare_tie_pin] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      incr tie_count
    }

    # Lay the cells in rows of about 24 um, centred on the cluster's point
    # and moved off any halo that they would reach into, for the legalizer
    # to settle among the logic
    set row_width [dbu 24]
    set cursor_x 0
    set cursor_y 0
    set offsets {}
    foreach inst $placed {
      set width [[$inst getMaster] getWidth]
      if {$cursor_x + $width > $row_width} {
        set cursor_x 0
        incr cursor_y $row
      }
      lappend offsets [list $cursor_x $cursor_y]
      incr cursor_x $width
    }
    set height [expr {$cursor_y + $row}]
    set left [expr {$x - $row_width / 2}]
    set bottom [expr {$y - $height / 2}]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$left < $x1 && $left + $row_width > $x0 && $bottom < $y1 && $bottom + $height > $y0} {
        set up [expr {$y1 - $bottom}]
        set down [expr {$bottom + $height - $y0}]
        set bottom [expr {$up < $down ? $y1 : $y0 - $height}]
      }
    }
    set area 0.0
    foreach inst $placed offset $offsets {
      lassign $offset dx dy
      $inst setOrient R0
      $inst setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
      $inst setPlacementStatus PLACED
      set area [expr {$area + [master_area $inst]}]
    }
    lset grid_used $centre [expr {[lindex $grid_used $centre] + $area}]

    # Collect the free route cells under the cluster
    for {set c [expr {($left - $grid_x0) / $grid}]} {$c <= ($left + $row_width - $grid_x0) / $grid} {incr c} {
      for {set r [expr {($bottom - $grid_y0) / $grid}]} {$r <= ($bottom + $height - $grid_y0) / $grid} {incr r} {
        set cell [expr {$r * $grid_columns + $c}]
        if {$c >= 0 && $c < $grid_columns && $r >= 0 && $r < $grid_rows && ![lindex $grid_blocked $cell]} {
          lappend cluster_cells $cell
        }
      }
    }
    incr index
    incr cluster_count
  }

  # Measure the reach of the group's own clusters
  set table [route_steps $cluster_cells]
  set group_worst 0
  foreach cell $group_cells($group) name $group_names($group) {
    set steps [steps_at $table $cell]
    set group_worst [expr {max($group_worst, $steps)}]
    if {$steps > $worst_reach} {
      set worst_reach $steps
      set worst_register $name
    }
  }
  flow_note [format "spares: %s, %d clusters for %d registers, the farthest %.0f um by route" \
    $group $count [llength $group_cells($group)] [expr {$group_worst * $spare_reach_grid_um}]]
}
global_connect

# Keep the logic gates, ties and tie nets from repair. The flops and the
# clock gates stay free, because the tree builder stops on a sink that it
# may not touch (ODB-0370).
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![dict exists $free_cells $name]} {
    set_dont_touch [get_cells $name]
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

set worst_um [expr {$worst_reach * $spare_reach_grid_um}]
flow_note [format "spares: %d cells in %d clusters, %d tie cells, %.0f um2" \
  $spare_count $cluster_count $tie_count $spare_area]
flow_note [format "spares: every register within %.0f um of a cluster by route, the farthest %s" \
  $worst_um $worst_register]
if {$worst_um > $spare_reach_um} {
  flow_fail [format "spares: %s lies %.0f um from a cluster by route, over the reach of %.0f um" \
    $worst_register $worst_um $spare_reach_um]
}
