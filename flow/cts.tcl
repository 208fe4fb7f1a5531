# Clock tree and repair after it

source [file join [file dirname [info script]] common.tcl]
set backend_stage 6_cts
source $flow_dir/report_clock.tcl

# Load the placed stage at both corners
set start [clock seconds]
set placed_stage $::env(PLACED_STAGE)
read_corner_libraries $timing_corners
read_db $result_dir/$placed_stage.odb
read_constraints
set_layers
set_dont_use $dont_use_cells

# Take the SRAM clock pins off their net, so that the tree is built for the
# registers alone
set sram_pins {}
foreach inst [instances_of_type BLOCK] {
  foreach iterm [sram_clock_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      flow_fail "[plain_name [$inst getName]]/[[$iterm getMTerm] getName] has no clock net"
    }
    dict lappend sram_pins [$inst getName] [list $iterm $net]
    $iterm disconnect
  }
}
flow_note "[dict size $sram_pins] SRAMs taken off the clock net"

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    return [list [um [$box xCenter]] [um [$box yCenter]]]
  }
  return [list [um $x] [um $y]]
}

# Place for an SRAM's clock buffer: under the middle of its clock pins,
# clear of the macro's halo on the side where the pins are
proc sram_buffer_point {inst iterms clearance} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] px py
    set x [expr {$x + $px / [llength $iterms]}]
    set y [expr {$y + $py / [llength $iterms]}]
  }
  set box [$inst getBBox]
  if {abs($y - [um [$box yMin]]) < abs($y - [um [$box yMax]])} {
    set y [expr {[um [$box yMin]] - $clearance - 2.0}]
  } else {
    set y [expr {[um [$box yMax]] + $clearance + 2.0}]
  }
  return [list $x $y]
}

# A die with a designed trunk builds it and its region trees; the other
# builds one tree over the core and searches its taps for the SRAM clocks.
if {[info exists trunk_clock_port]} {
  source $flow_dir/clock_trunk.tcl
  set sram_buffers {}
} else {
  # Build the trees of clk, and of in_clk behind the test clock mux
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size \
    {*}[hook_cts_options $cts_max_skew $cts_sink_slew $cts_leaf_buffers]
  report_cts -out_file $report_dir/6_cts_tree.rpt
  estimate_parasitics -placement

  # Find the nets of the tree behind buffers alone, from the net the SRAMs
  # were on. Nets behind clock gates or the test clock mux carry a gated
  # clock or another one, and nets into macros are the SRAMs' own.
  proc buffer_tree_nets {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      lappend found $net
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "BLOCK"} {
          set found [lrange $found 0 end-1]
          break
        }
        if {![$iterm isInputSignal] || [lsearch -exact $::cts_buffers [$master getName]] < 0
            || [string match sram_* [[$iterm getInst] getName]]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    return $found
  }

  # Move the feed buffer of an SRAM's clock onto a tap net, beside the net's
  # driver, so that the long wire to the macro hangs on the feed and not on
  # the tree. Early taps lie high in the tree, and the wire to a macro there
  # had slowed whole branches: the clk skew at the registers rose from 0.25
  # to 0.44 ns with a 1.0 ns offset.
  proc feed_from {feed net} {
    set input [$feed findITerm A]
    $input disconnect
    $input connect $net
    lassign [iterm_xy [net_driver $net]] x y
    $feed setLocation [dbu $x] [dbu $y]
  }

  # Pick the tap net that brings an SRAM's clock buffer closest to the aim.
  # The first pick takes the chain's delay as seen on its present tap; each
  # later pick uses the delay seen on the last.
  proc tune_sram {inst buffer feed root} {
    set pin [sta_pin [lindex [sram_clock_iterms $inst] 0]]
    set around [mean_arrival [sram_neighbours $inst] slow]
    set advance [sram_advance $inst]
    set aim [expr {$around - $advance}]
    set input [$feed findITerm A]
    lassign [iterm_xy [$buffer findITerm A]] x y

    set net [$input getNet]
    set reached [lindex [clock_arrival $pin slow] 1]
    set delay [expr {$reached - [lindex [clock_arrival [sta_pin [net_driver $net]] slow] 1]}]
    set best [list $net [expr {$around - $reached}]]
    set tried [list [$net getId]]

    # Search the taps within reach first. Where the tree is shallow near a
    # macro, no tap within reach is early enough, so search twice as far.
    foreach reach [list $::sram_tap_reach [expr {2.0 * $::sram_tap_reach}]] {
      if {abs([lindex $best 1] - $advance) <= $::sram_advance_tolerance / 3} {
        break
      }

      # taps within reach with room for one more load, by their arrival
      set taps {}
      foreach net [buffer_tree_nets $root] {
        set driver [net_driver $net]
        set loads [llength [$net getITerms]]
        if {$net eq [$input getNet]} {
          incr loads -1
        }
        if {$driver eq "NULL" || $loads > $::cts_cluster_size} {
          continue
        }
        lassign [iterm_xy $driver] dx dy
        if {abs($dx - $x) + abs($dy - $y) > $reach} {
          continue
        }
        set arrival [clock_arrival [sta_pin $driver] slow]
        if {$arrival ne ""} {
          lappend taps [list $net [lindex $arrival 1]]
        }
      }
      if {[llength $taps] == 0} {
        flow_fail "no tap of the clock tree within $reach um of [plain_name [$inst getName]]"
      }

      for {set round 0} {$round < 6} {incr round} {
        if {abs([lindex $best 1] - $advance) <= $::sram_advance_tolerance / 3} {
          break
        }
        set pick {}
        foreach tap $taps {
          lassign $tap net arrival
          set miss [expr {abs($arrival + $delay - $aim)}]
          if {[lsearch -exact $tried [$net getId]] < 0 && ($pick eq "" || $miss < [lindex $pick 2])} {
            set pick [list $net $arrival $miss]
          }
        }
        if {$pick eq ""} {
          break
        }
        lassign $pick net arrival
        lappend tried [$net getId]
        feed_from $feed $net
        estimate_parasitics -placement
        set reached [lindex [clock_arrival $pin slow] 1]
        set delay [expr {$reached - $arrival}]
        if {abs($around - $reached - $advance) < abs([lindex $best 1] - $advance)} {
          set best [list $net [expr {$around - $reached}]]
        }
      }
      if {abs([lindex $best 1] - $advance) <= $::sram_advance_tolerance} {
        break
      }
    }

    # keep the best pick
    if {[$input getNet] ne [lindex $best 0]} {
      feed_from $feed [lindex $best 0]
      estimate_parasitics -placement
    }
    flow_note [format "%s: tap %s, %.3f ns ahead of its registers at %.3f ns" \
      [plain_name [$inst getName]] [[lindex $best 0] getName] [lindex $best 1] $around]

    # Name the taps that were within reach when the aim is missed
    if {abs([lindex $best 1] - $advance) > $::sram_advance_tolerance} {
      set earliest [lindex [lsort -real -index 1 $taps] 0]
      flow_note [format "%s: %d taps within %.0f um, %d tried, earliest %s at %.3f ns against an aim of %.3f ns less %.3f ns of buffer" \
        [plain_name [$inst getName]] [llength $taps] $reach [llength $tried] [[lindex $earliest 0] getName] \
        [lindex $earliest 1] $aim $delay]
    }
  }

  # Hang the SRAM clock pins through a buffer of their own, placed beside
  # the macro clear of its halo, and a feed buffer on the tree net nearest
  # that place with room for one more load; tune_sram then moves the feed to
  # the right depth.
  set clearance [expr {[info exists plan_halo_used] ? $plan_halo_used : $macro_halo}]
  set sram_buffers {}
  dict for {name entries} $sram_pins {
    set inst [[ord::get_db_block] findInst $name]
    set root [lindex $entries 0 1]
    set pins [lmap entry $entries {lindex $entry 0}]
    lassign [sram_buffer_point $inst $pins $clearance] x y
    set nearest {}
    foreach net [buffer_tree_nets $root] {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [llength [$net getITerms]] > $cts_cluster_size} {
        continue
      }
      lassign [iterm_xy $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $net $distance]
      }
    }
    set loads {}
    foreach iterm $pins {
      $iterm connect [lindex $nearest 0]
      lappend loads [sta_pin $iterm]
    }
    set buffer_name "sram_clock_[regsub -all {[^A-Za-z0-9]+} [plain_name $name] _]"
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins $loads -location [list $x $y] \
      -buffer_name $buffer_name -net_name $buffer_name
    set buffer [[net_driver [[lindex $pins 0] getNet]] getInst]
    lassign [iterm_xy [net_driver [lindex $nearest 0]]] feed_x feed_y
    set feed_name "sram_feed_[regsub -all {[^A-Za-z0-9]+} [plain_name $name] _]"
    insert_buffer -buffer_cell $sram_feed_buffer -load_pins [list [sta_pin [$buffer findITerm A]]] \
      -location [list $feed_x $feed_y] -buffer_name $feed_name -net_name $feed_name
    set feed [[net_driver [[$buffer findITerm A] getNet]] getInst]
    dict set sram_buffers $name [list $inst $buffer $feed $root]
  }
  estimate_parasitics -placement
  dict for {name entry} $sram_buffers {
    tune_sram {*}$entry
  }
}

# Read the constraints again as they stand with a built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Legalization moves the SRAM buffers and the registers a little: tune the
# taps again before repair sees the SRAM paths.
dict for {name entry} $sram_buffers {
  tune_sram {*}$entry
}
flow_note [format "after the tree: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast]]

# Repair setup, then hold with its margin, and count the hold cells
repair_timing -setup -setup_margin $setup_margin
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
flow_note "hold repair added $hold_cells cells"
detailed_placement
if {[catch {check_placement -verbose -report_file_name $report_dir/6_cts_check.rpt} message]} {
  flow_fail "check_placement: $message"
}
estimate_parasitics -placement
check_constraints 6_cts

save_stage 6_cts

# Report and judge the stage
report_stage_timing 6_cts
set faults [report_clocks 6_cts $timing_corners]
record_stage 6_cts [expr {[clock seconds] - $start}] - -
append_figures $report_dir/hold_cells.csv {stage cells} [list 6_cts $hold_cells]
if {$faults > 0} {
  fail_saved_stage 6_cts "$faults clock faults, see $report_dir/6_cts_clock.rpt"
}
