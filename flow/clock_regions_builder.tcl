# Region trees by the tree builder

# Each region's sinks hang on a branch driver at the hub, whose wire runs
# to the region. The tree builder then works from the pad in one call over
# everything below the branches. It keeps the trunk, which it counts as the
# design's own buffers, and balances the gated branches against the rest.
set tap_nets {}
foreach region [clock_region_names] {
  if {![dict exists $region_pins $region]} {
    continue
  }
  set branch [make_clock_buffer clk_branch_$region $trunk_buffer $pad_x $core_mid_y]
  set net [make_clock_net clk_branch_$region]
  [$branch findITerm A] connect $hub_net
  [$branch findITerm X] connect $net
  foreach iterm [dict get $region_pins $region] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend trunk_nets $net
  lappend tap_nets $net
}
global_connect
detailed_placement

# Keep the trunk's cells and wires as designed
set trunk_cells [concat clk_trunk_root clk_trunk_hub [lmap net $tap_nets {$net getName}]]
foreach name $trunk_cells {
  set_dont_touch [get_cells $name]
}
set held_nets [expr {$trunk_hold_nets ? [lrange $trunk_nets 0 1] : {}}]
foreach net $held_nets {
  set_dont_touch [get_nets [$net getName]]
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  {*}[hook_cts_options $cts_max_skew $cts_sink_slew $cts_leaf_buffers]
report_cts -out_file $report_dir/6_cts_tree.rpt
foreach name $trunk_cells {
  unset_dont_touch [get_cells $name]
}
foreach net $held_nets {
  unset_dont_touch [get_nets [$net getName]]
}
estimate_parasitics -placement

# Trim on a trial global route: the gates' subtrees and the free leaves
# that run early at the slow corner, with the capacitance scaled as
# sign-off scales it, get pad cells ahead of them towards the latest
if {$trunk_trim} {
  scaled_global_route slow

  # Groups: a gate's registers, or the free registers of one leaf
  set groups {}
  foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock==1"] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[lsearch -exact $clocks $trunk_clock_port] < 0} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set driver [[net_driver [[$inst findITerm CLK] getNet]] getInst]
    set key [$driver getName]
    set cell $driver
    while {[string match sg13g2_buf_* [[$cell getMaster] getName]] && ![string match clk_* [$cell getName]]} {
      set up [net_driver [[$cell findITerm A] getNet]]
      if {$up eq "NULL"} {
        break
      }
      set cell [$up getInst]
    }
    if {[is_clock_gate $cell]} {
      set key [$cell getName]
    }
    dict lappend groups $key [lindex [clock_arrival $pin slow] 1]
  }
  set means {}
  dict for {name arrivals} $groups {
    dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set pad_count 0
  dict for {name mean} $means {
    set steps [expr {min($trunk_pad_most, int(round(($latest - $mean) / $trunk_pad_step)))}]
    if {$steps > 0} {
      set inst [$block findInst $name]
      insert_pads [expr {[is_clock_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}] $steps
    }
  }
  flow_note [format "trim on a trial global route: %d groups towards %.3f ns, %d pads" \
    [dict size $means] $latest $pad_count]
  set_layers
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
hang_srams
