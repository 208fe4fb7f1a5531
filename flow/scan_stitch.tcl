# Scan chains stitched by location

source [file join [file dirname [info script]] common.tcl]

load_stage 4_place_global

set block [ord::get_db_block]
set scan_masters {}
foreach {plain scan} $scan_twins {
  lappend scan_masters $scan
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name [$inst getName]]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Name the shift domain of a flop by walking its clock back through
# buffers and clock gates to the clock pad or the test clock mux.
proc shift_domain {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return port
    }
    set source [$driver getInst]
    set name [plain_name [$source getName]]
    if {$name eq $::test_clock_mux} {
      return in_clk
    }
    if {$name eq $::clock_pad} {
      return clk
    }
    set next NULL
    foreach input [$source getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set pin [[$input getMTerm] getName]
        if {$pin eq "CLK" || $pin eq "A"} {
          set next $input
        }
      }
    }
    if {$next eq "NULL"} {
      return "other:$name"
    }
    set iterm $next
  }
  return deep
}

# Collect the scan flops and pair each synchronizer's first stage with
# the flop that its output feeds
set flops {}
foreach inst [instances_of_type CORE*] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  flow_fail "only $flop_count scan flops"
}

set units {}
set paired {}
foreach inst $flops {
  if {![regexp $sync_first_stage_pattern [plain_name [$inst getName]]]} {
    continue
  }
  set partners {}
  foreach load [[output_net $inst Q] getITerms] {
    set other [$load getInst]
    if {[[$load getMTerm] getName] eq "D"
        && [lsearch -exact $scan_masters [[$other getMaster] getName]] >= 0} {
      lappend partners $other
    }
  }
  if {[llength $partners] != 1} {
    flow_fail "synchronizer stage [$inst getName] feeds [llength $partners] flops"
  }
  set second [lindex $partners 0]
  lappend units [list $inst $second]
  dict set paired $inst 1
  dict set paired $second 1
}
set pair_count [llength $units]
foreach inst $flops {
  if {![dict exists $paired $inst]} {
    lappend units [list $inst]
  }
}
flow_note "$flop_count scan flops, $pair_count synchronizer pairs kept together"

# Split the die into vertical strips of equal flop count, west to east,
# one chain a strip. The in_clk flops all go to the first chain, ahead of
# the clk flops in the queue, so that one chain holds the crossing and its
# exit register wherever placement put them. A pair that would overrun a
# chain by one waits for the next chain.
set sorted {}
foreach unit $units {
  set first [expr {[shift_domain [lindex $unit 0]] eq "in_clk" ? 0 : 1}]
  lappend sorted [list $first [lindex [center [lindex $unit 0]] 0] $unit]
}
set queue {}
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $sorted]] {
  lappend queue [lindex $entry 2]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
  set members($chain) {}
  set waiting {}
  while {$length > 0 && [llength $queue] > 0} {
    set unit [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength $unit] > $length} {
      lappend waiting $unit
      continue
    }
    lappend members($chain) $unit
    incr length -[llength $unit]
  }
  if {$chain == $scan_chain_count - 1} {
    set members($chain) [concat $members($chain) $waiting $queue]
  } else {
    set queue [concat $waiting $queue]
  }
}

# Order each chain with its in_clk flops first, so the one crossing runs
# from the later (muxed) clock into clk and keeps hold. Each domain then
# runs in a serpentine from north to south.
proc serpentine {units} {
  set keyed {}
  set top -1e9
  foreach unit $units {
    set top [expr {max($top, [lindex [center [lindex $unit 0]] 1])}]
  }
  foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    set row [expr {int(($top - $y) / $::stitch_row_height)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Whether an instance is the register of an RTL name, whatever suffix
# synthesis added
proc is_register {instance_name register} {
  return [expr {$instance_name eq $register || [string match "${register}\$*" $instance_name]}]
}

set enable_net [[[find_instance $scan_enable_pad] findITerm p2c] getNet]

# A chain that passes from in_clk to clk flops makes one path between the
# two clocks, from the register that ends the in_clk part. The functional
# constraints bound that hop by the register's name.
set total_length 0.0
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set by_domain [dict create]
  foreach unit $members($chain) {
    dict lappend by_domain [shift_domain [lindex $unit 0]] $unit
  }
  foreach domain [dict keys $by_domain] {
    if {$domain ni {in_clk clk}} {
      flow_fail "chain $chain: flops on an unknown clock ($domain)"
    }
  }
  set order {}
  foreach domain {in_clk clk} {
    if {[dict exists $by_domain $domain]} {
      set units [serpentine [dict get $by_domain $domain]]

      # end the in_clk part at the register that the constraints name
      if {$domain eq "in_clk"} {
        set exit_unit {}
        set others {}
        foreach unit $units {
          if {[is_register [plain_name [[lindex $unit 0] getName]] $scan_domain_exit_flop]} {
            set exit_unit $unit
          } else {
            lappend others $unit
          }
        }
        if {$exit_unit eq "" && [dict exists $by_domain clk]} {
          flow_fail "chain $chain crosses from in_clk to clk, but $scan_domain_exit_flop is not in it"
        }
        if {$exit_unit ne ""} {
          set units [concat $others [list $exit_unit]]
        }
      }
      foreach unit $units {
        set order [concat $order $unit]
      }
    }
  }

  # Wire scan_in, each flop's Q to the next flop's SCD, and the last Q to
  # the scan-out gate, whose tie-low driver from the RTL is taken off.
  set in_pad [find_instance [lindex $scan_in_pads $chain]]
  set previous_net [output_net $in_pad p2c]
  set previous_xy [center $in_pad]
  set previous_inst ""
  foreach inst $order {
    if {$previous_inst ne "" && [shift_domain $previous_inst] ne [shift_domain $inst]
        && ![is_register [plain_name [$previous_inst getName]] $scan_domain_exit_flop]} {
      flow_fail "a chain crosses clocks after [plain_name [$previous_inst getName]]"
    }
    set previous_inst $inst
    set scan_pin [$inst findITerm $scan_data_pin]
    if {[$scan_pin getNet] ne "NULL"} {
      flow_fail "[$inst getName] stitched twice"
    }
    $scan_pin connect $previous_net
    if {[[$inst findITerm $scan_enable_pin] getNet] ne $enable_net} {
      flow_fail "[$inst getName]: $scan_enable_pin is not on scan_en"
    }
    set xy [center $inst]
    set total_length [expr {$total_length + abs([lindex $xy 0] - [lindex $previous_xy 0])
                                          + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
    set previous_xy $xy
    set previous_net [output_net $inst Q]
  }
  set out_gate [find_instance [lindex $scan_out_gates $chain]]
  set out_pad [find_instance [lindex $scan_out_pads $chain]]
  set pad_net [[$out_pad findITerm c2p] getNet]
  set pad_driver [expr {$pad_net eq "NULL" ? "NULL" : [driver_of $pad_net]}]
  if {$out_gate eq "NULL" || $pad_driver eq "NULL" || [$pad_driver getInst] ne $out_gate} {
    flow_fail "the scan_out pad of chain $chain is not driven by [lindex $scan_out_gates $chain]"
  }
  set out_pin [$out_gate findITerm $scan_out_gate_pin]
  set tie_net [$out_pin getNet]
  if {$tie_net ne "NULL"} {
    $out_pin disconnect
    set driver [driver_of $tie_net]
    if {$driver ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  $out_pin connect $previous_net

  set last [plain_name [[lindex $order end] getName]]
  if {[regexp $sync_first_stage_pattern $last]} {
    flow_fail "chain $chain ends on synchronizer stage $last"
  }
  set crossings [expr {[dict exists $by_domain in_clk] && [dict exists $by_domain clk]}]
  lappend lengths [llength $order]
  flow_note [format "chain %d: %d flops (%d on in_clk), %d clock crossing, ends at %s" \
    $chain [llength $order] \
    [expr {[dict exists $by_domain in_clk] ? [llength [join [dict get $by_domain in_clk]]] : 0}] \
    $crossings $last]
}

# Every scan flop is on a chain, and the chains are equal to one flop
foreach inst $flops {
  if {[[$inst findITerm $scan_data_pin] getNet] eq "NULL"} {
    flow_fail "[$inst getName] is on no chain"
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  flow_fail "chain lengths $lengths differ by $spread"
}
flow_note [format "chains of %s flops, %.0f um of scan wire between flop centres" \
  [join $lengths /] $total_length]

save_stage 5_scan_stitch
