# Clock trunk and region trees

# Sourced by cts.tcl with the SRAM clock pins already off their net, in
# place of one tree over the whole core.
source $flow_dir/clock_regions.tcl
source $flow_dir/route_scaled.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# The nearest point outside every SRAM and its halo, in um
set macro_boxes {}
set halo_width [expr {[info exists plan_halo_used] ? $plan_halo_used : $macro_halo}]
foreach macro [instances_of_type BLOCK] {
  set box [$macro getBBox]
  lappend macro_boxes [list [expr {[um [$box xMin]] - $halo_width}] [expr {[um [$box yMin]] - $halo_width}] \
    [expr {[um [$box xMax]] + $halo_width}] [expr {[um [$box yMax]] + $halo_width}]]
}

proc free_spot {x y {depth 0}} {
  if {$depth > 4} {
    return [list $x $y]
  }
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set best [list $x0 $y]
      foreach point [list [list $x1 $y] [list $x $y0] [list $x $y1]] {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)
            < abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)} {
          set best $point
        }
      }
      return [free_spot {*}$best [expr {$depth + 1}]]
    }
  }
  return [list $x $y]
}

proc make_clock_buffer {name master x y} {
  lassign [free_spot $x $y] x y
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc make_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Arrival at each tap and the spread of the register clock pins below it,
# late, at the slow corner
proc report_regions {} {
  set by_region {}
  dict for {name registers} $::class_registers {
    set region [lindex [dict get $::class_drivers $name] 0]
    dict set by_region $region [concat [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : {}}] $registers]
  }
  dict for {region registers} $by_region {
    set tap [[ord::get_db_block] findInst clk_branch_$region]
    set start [lindex [clock_arrival [sta_pin [$tap findITerm A]] slow] 1]
    set low 1e9
    set high -1e9
    foreach iterm $registers {
      set arrival [clock_arrival [sta_pin $iterm] slow]
      if {$arrival ne ""} {
        set low [expr {min($low, [lindex $arrival 1])}]
        set high [expr {max($high, [lindex $arrival 1])}]
      }
    }
    flow_note [format "region %s: tap input at %.3f ns, %d registers at %.3f to %.3f ns (slow)" \
      $region $start [llength $registers] $low $high]
  }
}

proc is_clock_gate {inst} {
  return [expr {[lsearch -exact $::clock_gate_masters [[$inst getMaster] getName]] >= 0}]
}

# Find the core clock net behind the clock pad
set clock_bterm [$block findBTerm $trunk_clock_port]
set pad_net [$clock_bterm getNet]
set pad ""
set root_net ""
foreach iterm [$pad_net getITerms] {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $pad_net} {
      set pad [$iterm getInst]
      set root_net [$output getNet]
    }
  }
}
if {$pad eq ""} {
  flow_fail "no pad drives the core from clock port $trunk_clock_port"
}
lassign [inst_xy $pad] pad_x pad_y
flow_note [format "clock pad %s at %.0f, %.0f um drives %d pins" [$pad getName] $pad_x $pad_y \
  [expr {[llength [$root_net getITerms]] - 1}]]

# Gate nets, built before the classes. Placement already put each gate
# at the middle of its registers.
set gate_nets {}
foreach iterm [$root_net getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![is_clock_gate $gate] || [string match spare_* [$gate getName]]} {
    continue
  }
  lappend gate_nets [[$gate findITerm $clock_gate_output] getNet]
}

# Sort the sinks on the pad's net into regions
set region_pins {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  dict lappend region_pins [clock_region_of_inst [$iterm getInst]] $iterm
}

# Other clocks behind a mux on the pad's net
set mux_nets {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [is_clock_gate $inst]} {
    continue
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend mux_nets [$output getNet]
    }
  }
}

# Root buffer above the pad, and the hub where the spine meets the middle
# band's channel
set core_mid_y [expr {($plan_core_y0 + $plan_core_y1) / 2.0}]
set pad_pin_x $pad_x
foreach iterm [$root_net getITerms] {
  if {[$iterm getInst] eq $pad} {
    lassign [iterm_xy $iterm] pad_pin_x
  }
}
set root_x [expr {$plan_core_x0 + floor(($pad_pin_x - $plan_core_x0) / $site_width) * $site_width}]
set root [make_clock_buffer clk_trunk_root $trunk_buffer $root_x $plan_core_y0]
$root setLocation [dbu $root_x] [dbu $plan_core_y0]
$root setPlacementStatus FIRM
set hub [make_clock_buffer clk_trunk_hub $trunk_buffer $pad_x $core_mid_y]
set trunk_net [make_clock_net clk_trunk]
set hub_net [make_clock_net clk_trunk_hub]
[$root findITerm A] connect $root_net
[$root findITerm X] connect $trunk_net
[$hub findITerm A] connect $trunk_net
[$hub findITerm X] connect $hub_net
set trunk_nets [list $trunk_net $hub_net]

# SRAM taps, one per band at the hub, and each SRAM's clock pins hung on
# its band's tap through a buffer beside the macro
proc hang_srams {} {
  uplevel #0 {
    # one tap per band
    set sram_taps {}
    for {set lane 0} {$lane < $lane_count} {incr lane} {
      set tap [make_clock_buffer clk_sram_tap_$lane $trunk_buffer $pad_x $core_mid_y]
      set net [make_clock_net clk_sram_tap_$lane]
      [$tap findITerm A] connect [expr {$sram_tap_source eq "trunk" ? $trunk_net : $hub_net}]
      [$tap findITerm X] connect $net
      dict set sram_taps band$lane $net
      lappend trunk_nets $net
    }
    global_connect

    # Hang each SRAM's clock pins on its band's SRAM tap through a buffer
    # beside the macro
    set clearance [expr {[info exists plan_halo_used] ? $plan_halo_used : $macro_halo}]
    set sram_chains {}
    dict for {name entries} $sram_pins {
      set inst [$block findInst $name]
      set pins [lmap entry $entries {lindex $entry 0}]
      lassign [sram_buffer_point $inst $pins $clearance] x y
      set region [clock_region_at $x $y]
      if {![string match band* $region]} {
        set region band[expr {$lane_count / 2}]
      }
      set source [dict get $sram_taps $region]
      set stem "sram_clock_[regsub -all {[^A-Za-z0-9]+} [plain_name $name] _]"
      set buffer [make_clock_buffer ${stem}_1 $sram_clock_buffer $x $y]
      set net [make_clock_net ${stem}_1]
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $net
      foreach iterm $pins {
        $iterm connect $net
      }
      dict set sram_chains $name [list $inst $source [$block findInst ${stem}_1] $x $y]
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}

# Pad cells ahead of a clock pin, each about one pad step
proc insert_pads {input count} {
  lassign [iterm_xy $input] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clk_pad_[incr ::pad_count]
    set pad [make_clock_buffer $name $::trunk_pad_buffer $x $y]
    set net [make_clock_net $name]
    set feed [$input getNet]
    $input disconnect
    [$pad findITerm A] connect $feed
    [$pad findITerm X] connect $net
    $input connect $net
    set input [$pad findITerm A]
  }
}

# Trees below the trunk, by the die's choice
source $flow_dir/clock_regions_$trunk_region_trees.tcl

# Double width and spacing on the trunk
create_ndr -name clock_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
estimate_parasitics -placement

# Lengthen each SRAM's chain at its head until the pins run ahead of the
# registers around the macro by the scheduled offset
set added 0
for {set round 0} {$round < $trunk_balance_rounds} {incr round} {
  set before $added
  dict for {name entry} $sram_chains {
    lassign $entry inst source head x y
    set pin [sta_pin [lindex [sram_clock_iterms $inst] 0]]
    set ahead [expr {[mean_arrival [sram_neighbours $inst] slow] - [lindex [clock_arrival $pin slow] 1]}]
    set extra [expr {int(round(($ahead - [sram_advance $inst]) / $trunk_class_step))}]
    for {set step 0} {$step < $extra} {incr step} {
      set stem "[$head getName]_head"
      set buffer [make_clock_buffer ${stem}[incr added] $trunk_chain_buffer $x $y]
      set net [make_clock_net ${stem}$added]
      set input [$head findITerm A]
      set feed [$input getNet]
      $input disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $net
      $input connect $net
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  flow_note "SRAM clock round $round: [expr {$added - $before}] buffers added at the heads of the chains"
}
