# Region trees built by halves, with classes and pads

# Tree below a net: its sinks are split by halves along the longer side
# into groups of at most the fanout limit, each group gets a buffer at its
# middle sized by the group's span, and the buffers are grouped again until
# the net's own driver can take them.
proc split_groups {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set points [lmap iterm $sinks {concat $iterm [iterm_xy $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set first [expr {$count / 2}]
  set size [expr {int(round([llength $points] * double($first) / $count))}]
  set sorted [lmap point $points {lindex $point 0}]
  return [concat [split_groups [lrange $sorted 0 $size-1] $first] \
    [split_groups [lrange $sorted $size end] [expr {$count - $first}]]]
}

proc group_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Split a group in two until each spans no more than the limit
proc split_wide {groups limit} {
  set result {}
  foreach group $groups {
    if {[llength $group] > 1 && [group_span $group] > $limit} {
      lappend result {*}[split_wide [split_groups $group 2] $limit]
    } else {
      lappend result $group
    }
  }
  return $result
}

proc group_cell {sinks level} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  foreach {limit cell} [expr {$level == 0 ? $::tree_leaf_cells : $::tree_node_cells}] {
    if {$span <= $limit} {
      return [list $cell $x $y]
    }
  }
  return [list $cell $x $y]
}

proc build_tree {net stem {least 0} {single 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set level 0
  while {[llength $sinks] > $::cts_cluster_size || $level < $least} {
    set count [expr {int(ceil(double([llength $sinks]) / $::cts_cluster_size))}]
    set next {}
    set index 0
    set limit [expr {$level == 0 ? $::tree_leaf_span : $::tree_node_span}]
    foreach group [split_wide [split_groups $sinks $count] $limit] {
      lassign [group_cell $group $level] cell x y
      set name ${stem}_${level}_[incr index]
      set buffer [make_clock_buffer $name $cell $x $y]
      set output [make_clock_net $name]
      [$buffer findITerm X] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      lappend next [$buffer findITerm A]
      incr ::tree_buffers
    }
    set sinks $next
    incr level
  }
  if {$single && [llength $sinks] > 1} {
    lassign [iterm_xy [net_driver $net]] x y
    set name ${stem}_top
    set buffer [make_clock_buffer $name $::trunk_buffer $x $y]
    set output [make_clock_net $name]
    [$buffer findITerm X] connect $output
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $output
    }
    set sinks [list [$buffer findITerm A]]
    incr ::tree_buffers
    incr level
  }
  foreach iterm $sinks {
    $iterm connect $net
  }
  return $level
}

# Build the trees behind the gates and the mux first
set tree_buffers 0
set index 0
foreach net [concat $gate_nets $mux_nets] {
  build_tree $net clk_gate[incr index] 1 1
}
flow_note "$tree_buffers buffers below [llength $gate_nets] gates and [llength $mux_nets] muxes"
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers behind a sink pin, and the time from the pin to them: zero for
# a register, else the mean time behind the cell's output plus the cell
proc registers_behind {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] && ![is_clock_gate $inst]} {
    return [list $iterm]
  }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set nets [list [$output getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {[[$cell getMaster] isSequential] && ![is_clock_gate $cell]} {
          lappend found $load
        } elseif {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
          lappend nets [[$cell findITerm X] getNet]
        }
      }
    }
  }
  return $found
}

proc delay_behind {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] && ![is_clock_gate $inst]} {
    return 0.0
  }
  set output ""
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      set output $pin
    }
  }
  set start [clock_arrival [sta_pin $output] slow]
  set arrival [mean_arrival [lmap pin [registers_behind $iterm] {sta_pin $pin}] slow]
  if {$start eq "" || $arrival eq ""} {
    return $::trunk_cell_delay
  }
  return [expr {$arrival - [lindex $start 1] + $::trunk_cell_delay}]
}

# Class of each sink: how many chain steps it waits for the deepest one
set behind {}
set deepest 0.0
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    set delay [delay_behind $iterm]
    dict set behind $iterm $delay
    set deepest [expr {max($deepest, $delay)}]
  }
}
flow_note [format "deepest sink: %.3f ns behind its clock pin (slow, placement)" $deepest]
set ranked [lsort -real -decreasing -index 1 [lmap {iterm delay} $behind {list [[$iterm getInst] getName] $delay [llength [registers_behind $iterm]]}]]
foreach entry [lrange $ranked 0 11] {
  flow_note [format "  %s: %.3f ns, %d registers" {*}$entry]
}

# Each region: a branch driver at the hub whose wire ends at the middle of
# the region's sinks, a chain of steps from there, and one class driver per
# class on its step of the chain
set class_nets {}
set class_registers {}
set class_drivers {}
set chains {}
foreach region [clock_region_names] {
  if {![dict exists $region_pins $region]} {
    continue
  }
  set pins [dict get $region_pins $region]
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    lassign [inst_xy [$iterm getInst]] px py
    set x [expr {$x + $px / [llength $pins]}]
    set y [expr {$y + $py / [llength $pins]}]
  }
  set branch [make_clock_buffer clk_branch_$region $trunk_buffer $pad_x $core_mid_y]
  set net [make_clock_net clk_branch_$region]
  [$branch findITerm A] connect $hub_net
  [$branch findITerm X] connect $net
  lappend trunk_nets $net
  dict set chains $region [list $net]
  dict set region_place $region [list $x $y]

  set classes {}
  foreach iterm $pins {
    set step [expr {int(round(($deepest - [dict get $behind $iterm]) / $trunk_class_step))}]
    dict lappend classes $step $iterm
  }
  foreach step [lsort -integer [dict keys $classes]] {
    set driver [make_clock_buffer clk_class_${region}_$step $trunk_class_buffer $x $y]
    set class_net [make_clock_net clk_class_${region}_$step]
    [$driver findITerm X] connect $class_net
    set registers {}
    foreach iterm [dict get $classes $step] {
      $iterm disconnect
      $iterm connect $class_net
      set cell [$iterm getInst]
      if {[[$cell getMaster] isSequential] || [is_clock_gate $cell]} {
        lappend registers {*}[registers_behind $iterm]
      }
    }
    lappend class_nets $class_net
    dict set class_registers [$class_net getName] $registers
    dict set class_drivers [$class_net getName] [list $region $driver $step]
  }
  flow_note [format "tap %s at %.0f, %.0f um: %d sinks in %d classes, %.0f um from the hub" $region $x $y \
    [llength $pins] [dict size $classes] [expr {abs($x - $pad_x) + abs($y - $core_mid_y)}]]
}

# Chain node of a region at a step, extended as needed
proc chain_node {region step} {
  set nodes [dict get $::chains $region]
  lassign [dict get $::region_place $region] x y
  while {[llength $nodes] <= $step} {
    set index [llength $nodes]
    set buffer [make_clock_buffer clk_chain_${region}_$index $::trunk_chain_buffer $x $y]
    set net [make_clock_net clk_chain_${region}_$index]
    [$buffer findITerm A] connect [lindex $nodes end]
    [$buffer findITerm X] connect $net
    lappend nodes $net
  }
  dict set ::chains $region $nodes
  return [lindex $nodes $step]
}

proc hang_class {name step} {
  lassign [dict get $::class_drivers $name] region driver
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [chain_node $region $step]
  dict set ::class_drivers $name [list $region $driver $step]
}

dict for {name entry} $class_drivers {
  hang_class $name [lindex $entry 2]
}

hang_srams

# Build the class trees, then even out the classes by their steps on the
# chain, against the latest class
set tree_buffers 0
foreach net $class_nets {
  build_tree $net [$net getName]
}
flow_note "$tree_buffers buffers below [llength $class_nets] classes"
global_connect
detailed_placement
estimate_parasitics -placement
proc node_arrival {net} {
  return [lindex [clock_arrival [sta_pin [net_driver $net]] slow] 1]
}

for {set round 0} {$round < $trunk_balance_rounds} {incr round} {
  set own {}
  set latest -1e9
  dict for {name registers} $class_registers {
    set mean [mean_arrival [lmap pin $registers {sta_pin $pin}] slow]
    if {$mean eq ""} {
      continue
    }
    lassign [dict get $class_drivers $name] region driver step
    set nodes [dict get $chains $region]
    set inner [expr {$mean - [node_arrival [lindex $nodes $step]]}]
    dict set own $name $inner
    set latest [expr {max($latest, [node_arrival [lindex $nodes 0]] + $inner)}]
  }
  dict for {name entry} $sram_chains {
    set inst [lindex $entry 0]
    set pin [sta_pin [lindex [sram_clock_iterms $inst] 0]]
    set latest [expr {max($latest, [lindex [clock_arrival $pin slow] 1] + [sram_advance $inst])}]
  }
  set moves 0
  dict for {name inner} $own {
    lassign [dict get $class_drivers $name] region driver step
    set want [expr {$latest - $inner}]
    set nodes [dict get $chains $region]
    set arrivals [lmap net $nodes {node_arrival $net}]
    while {[lindex $arrivals end] < $want - $trunk_class_step / 2} {
      chain_node $region [llength $arrivals]
      lappend arrivals [expr {[lindex $arrivals end] + $trunk_class_step}]
    }
    set best 0
    for {set index 1} {$index < [llength $arrivals]} {incr index} {
      if {abs([lindex $arrivals $index] - $want) < abs([lindex $arrivals $best] - $want)} {
        set best $index
      }
    }
    if {$best != $step} {
      hang_class $name $best
      incr moves
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  flow_note [format "balance round %d: classes aimed at %.3f ns, %d moved" $round $latest $moves]
}
report_regions

# Pad the early branches against the latest leaf. Each class, gate and
# buffer is delayed by the least that every leaf below it lacks: a class
# by steps along its chain, the rest by pad cells ahead of the clock pin.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return [$inst findITerm A]
}

# Buffers and gates that a cell of the tree drives
proc clock_cells_below {inst} {
  set cells {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && (![[$cell getMaster] isSequential] || [is_clock_gate $cell])} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

# Leaves below a cell of the tree, by name
proc leaves_below {inst} {
  set name [$inst getName]
  if {[dict exists $::leaves_memo $name]} {
    return [dict get $::leaves_memo $name]
  }
  set found {}
  if {[dict exists $::leaf_means $name]} {
    lappend found $name
  }
  foreach cell [clock_cells_below $inst] {
    lappend found {*}[leaves_below $cell]
  }
  dict set ::leaves_memo $name $found
  return $found
}

proc lacking {inst} {
  set least 1e9
  foreach leaf [leaves_below $inst] {
    set least [expr {min($least, $::pad_target - [dict get $::leaf_means $leaf])}]
  }
  return $least
}

proc pad_down {inst done} {
  set names [leaves_below $inst]
  if {[llength $names] == 0} {
    return
  }
  set short [expr {[lacking $inst] - $done}]
  set whole [expr {[llength $names] == 1 && [lindex $names 0] eq [$inst getName]}]
  set steps [expr {$whole && $::last_round ? int(round($short / $::trunk_pad_step)) : int(floor($short / $::trunk_pad_step))}]
  set steps [expr {min($steps, $::trunk_pad_most)}]
  if {$steps > 0} {
    insert_pads [clock_input $inst] $steps
    set done [expr {$done + $steps * $::trunk_pad_step}]
  }
  if {$whole} {
    return
  }
  foreach cell [clock_cells_below $inst] {
    pad_down $cell $done
  }
}

set pad_count 0
set chain_steps 0
set leaf_registers {}
dict for {name registers} $class_registers {
  foreach iterm $registers {
    set clocks [lmap clock [get_property [sta_pin $iterm] clocks] {get_name $clock}]
    if {[lsearch -exact $clocks $trunk_clock_port] >= 0} {
      dict lappend leaf_registers $iterm 1
    }
  }
}
for {set round 0} {$round < $trunk_pad_rounds} {incr round} {
  set last_round [expr {$round == $trunk_pad_rounds - 1}]
  set by_leaf {}
  foreach iterm [dict keys $leaf_registers] {
    dict lappend by_leaf [[[net_driver [$iterm getNet]] getInst] getName] $iterm
  }
  set leaf_means {}
  dict for {name registers} $by_leaf {
    dict set leaf_means $name [mean_arrival [lmap pin $registers {sta_pin $pin}] slow]
  }
  set leaves_memo {}
  set pad_target [tcl::mathfunc::max {*}[dict values $leaf_means]]
  set before $pad_count

  # classes first, along their chains, then pads below them
  dict for {name entry} $class_drivers {
    lassign $entry region driver step
    set short [lacking $driver]
    set extra [expr {$short < 1e8 && $round == 0 ? int(floor($short / $trunk_class_step)) : 0}]
    if {$extra > 0} {
      hang_class $name [expr {$step + $extra}]
      incr chain_steps $extra
    }
    pad_down $driver [expr {$extra * $trunk_class_step}]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  flow_note [format "pad round %d towards %.3f ns: %d pads" $round $pad_target [expr {$pad_count - $before}]]
}
flow_note "early branches padded: $chain_steps chain steps, $pad_count pads"
report_regions

