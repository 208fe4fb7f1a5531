# Spare cell clusters

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Centres that keep the farthest point close: start at the point nearest
# the median, add the point farthest from every centre until there are
# enough, then move each centre to the middle of its points in the
# Manhattan metric and reassign, a few rounds.
proc spare_centres {points count} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set middle [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
  set first [lindex $points 0]
  foreach point $points {
    if {[manhattan $point $middle] < [manhattan $first $middle]} {
      set first $point
    }
  }
  set centres [list $first]
  set nearest [lmap point $points {manhattan $point $first}]
  while {[llength $centres] < $count} {
    set farthest 0
    for {set i 1} {$i < [llength $points]} {incr i} {
      if {[lindex $nearest $i] > [lindex $nearest $farthest]} {
        set farthest $i
      }
    }
    set centre [lindex $points $farthest]
    lappend centres $centre
    set nearest [lmap point $points distance $nearest {expr {min($distance, [manhattan $point $centre])}}]
  }

  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat [llength $centres] {}]
    foreach point $points {
      set best 0
      for {set i 1} {$i < [llength $centres]} {incr i} {
        if {[manhattan $point [lindex $centres $i]] < [manhattan $point [lindex $centres $best]]} {
          set best $i
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved {}
    foreach centre $centres group $members {
      if {[llength $group] == 0} {
        lappend moved $centre
        continue
      }
      set sums [lmap point $group {expr {[lindex $point 0] + [lindex $point 1]}}]
      set differences [lmap point $group {expr {[lindex $point 0] - [lindex $point 1]}}]
      set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
      set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
      lappend moved [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]
    }
    set centres $moved
  }
  return [list $centres $members]
}

# Macros with their halos, where no cluster may stand
set block [ord::get_db_block]
set db [ord::get_db]
set halo [dbu [expr {[info exists plan_halo_used] ? $plan_halo_used : $macro_halo}]]
set spare_keepouts {}
foreach inst [instances_of_type BLOCK] {
  set box [$inst getBBox]
  lappend spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc spare_point_free {x y} {
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Registers of each group, by their centres
array set group_points {}
foreach inst [instances_of_type CORE*] {
  set master [$inst getMaster]
  if {![$master isSequential] || [lsearch -exact $clock_gate_masters [$master getName]] >= 0} {
    continue
  }
  set name [plain_name [$inst getName]]
  foreach {group units count} $spare_groups {
    foreach unit $units {
      if {[string first "u_core.$unit." $name] == 0} {
        set box [$inst getBBox]
        lappend group_points($group) [list [$box xCenter] [$box yCenter]]
      }
    }
  }
}

# Create each cluster in rows around its centre, its inputs on tie cells,
# and leave the legalizer to settle it among the placed cells. Gates and ties are
# kept from repair; the flops are left free, because the tree builder
# stops on a flop that it may not touch.
set row [dbu $row_height]
set spare_count 0
set cluster_count 0
set tie_count 0
set spare_area 0.0
set worst_reach 0.0
set tie_master [$db findMaster $spare_tie_cell]
foreach {group units count} $spare_groups {
  if {![info exists group_points($group)]} {
    flow_fail "spares: no registers found for group $group ($units)"
  }
  lassign [spare_centres $group_points($group) $count] centres members
  set index 0
  foreach centre $centres group_members $members {
    foreach point $group_members {
      set worst_reach [expr {max($worst_reach, [um [manhattan $point $centre]])}]
    }

    # a centre on a macro or its halo takes its nearest register's place
    lassign $centre x y
    if {![spare_point_free $x $y]} {
      set best [lindex $group_members 0]
      foreach point $group_members {
        if {[manhattan $point $centre] < [manhattan $best $centre]} {
          set best $point
        }
      }
      lassign $best x y
    }

    set prefix "spare_${group}_${index}"
    set cells {}
    foreach {master_name copies} $spare_cluster_cells {
      set kind [regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1}]
      for {set copy 0} {$copy < $copies} {incr copy} {
        lappend cells [list "${prefix}_${kind}_$copy" $master_name]
      }
    }
    set pins {}
    set placed {}
    foreach cell $cells {
      lassign $cell name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        flow_fail "spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend placed $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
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

    # rows of about 40 um, centred on the cluster's point
    set row_width [dbu 40]
    set cursor_x 0
    set cursor_y 0
    foreach inst $placed {
      set width [[$inst getMaster] getWidth]
      if {$cursor_x + $width > $row_width} {
        set cursor_x 0
        incr cursor_y $row
      }
      $inst setOrient R0
      $inst setLocation [expr {$x - $row_width / 2 + $cursor_x}] [expr {$y - 2 * $row + $cursor_y}]
      $inst setPlacementStatus PLACED
      incr cursor_x $width
    }
    incr index
    incr cluster_count
  }
}
global_connect

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![[$inst getMaster] isSequential]} {
    set_dont_touch [get_cells $name]
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
flow_note [format "spares: %d cells in %d clusters, %d tie cells, %.0f um2; registers within %.0f um of a centre" \
  $spare_count $cluster_count $tie_count $spare_area $worst_reach]
if {$worst_reach > $spare_reach_um} {
  flow_fail [format "spares: a register lies %.0f um from its cluster's centre, over the reach of %.0f um" \
    $worst_reach $spare_reach_um]
}
