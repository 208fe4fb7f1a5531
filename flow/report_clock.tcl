# Clock and stage reports

# The stages from the clock tree on set backend_stage and source this file
# for its procedures. Run by itself, it reports the clocks of the saved stage
# CLOCK_REPORT_STAGE at the corners of CLOCK_REPORT_CORNERS, and fails on any
# fault it finds.

# Read the views of each corner, named from the slow ones
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  set ::loaded_corners $corners
  foreach corner $corners {
    if {![dict exists $::corner_view_names $corner]} {
      flow_fail "no views are named for corner $corner"
    }
    set names [dict get $::corner_view_names $corner]
    foreach file $::liberty_files {
      set view [string map $names $file]
      if {![file exists $view]} {
        flow_fail "the $corner view $view is missing"
      }
      read_liberty -corner $corner $view
    }
  }
}

# Load a stage that has its clock tree, with the SDC read as it is after
# the tree and every clock propagated.
proc load_timed_stage {name corners} {
  read_corner_libraries $corners
  if {![file exists $::result_dir/$name.odb]} {
    flow_fail "stage $name.odb not found in $::result_dir"
  }
  read_db $::result_dir/$name.odb
  set ::clock_tree_built 1
  read_constraints
  set_layers
  set_propagated_clock [all_clocks]
  set_dont_use $::dont_use_cells
}

# Clock arrival at a pin, rising edge, as {early late} at one corner
proc clock_arrival {pin corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Largest slew at a pin, either edge, at one corner
proc pin_slew {pin corner} {
  tee -quiet -variable text [list report_slews -scenes $corner -digits 4 $pin]
  set worst 0.0
  foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
    if {[string is double -strict $value]} {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_sink_master {master} {
  return [expr {[$master getType] eq "BLOCK" || ([$master isSequential]
    && [lsearch -exact $::clock_gate_masters [$master getName]] < 0)}]
}

# Walk the clock networks from the clock ports through pads, buffers,
# gates and muxes to the register and macro clock pins. Returns a dict of
# nets, tree pins (every pin on those nets) and sinks by kind. Pins on a
# port's own net belong to the board side and are left out of the pins.
proc clock_network {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set seen {}
  set tree_pins {}
  set sinks {register {} gate {} macro {}}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] $net
    set outside [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {!$outside} {
        lappend tree_pins $iterm
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_sink_master $master]} {
        set kind [expr {[$master getType] eq "BLOCK" ? "macro" : "register"}]
        dict lappend sinks $kind $iterm
        continue
      }
      if {[lsearch -exact $::clock_gate_masters [$master getName]] >= 0} {
        dict lappend sinks gate $iterm
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict create nets [dict values $seen] pins $tree_pins sinks $sinks]
}

# Clock pins of the registers with paths into or out of an SRAM's data,
# address and control pins
proc sram_neighbours {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {[string match *BIST* $name] || [lsearch -exact $::sram_clock_pins $name] >= 0} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [sta_pin $iterm]
    } else {
      lappend outputs [sta_pin $iterm]
    }
  }
  set found {}
  if {[llength $inputs] > 0} {
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
      if {[get_property $pin is_register_clock]} {
        lappend found $pin
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] {
        lappend found $clock_pin
      }
    }
  }
  return [lsort -unique $found]
}

# Mean late arrival over a list of pins at one corner
proc mean_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + [lindex $arrival 1]}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : ""}]
}

# Scheduled offset of an SRAM's clock, by instance where one is listed,
# else by its master
proc sram_advance {inst} {
  set name [plain_name [$inst getName]]
  if {[dict exists $::sram_clock_advance_instances $name]} {
    return [dict get $::sram_clock_advance_instances $name]
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $::sram_clock_advance $master]} {
    flow_fail "no clock offset is scheduled for SRAM master $master"
  }
  return [dict get $::sram_clock_advance $master]
}

proc sram_clock_iterms {inst} {
  set found {}
  foreach name $::sram_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

# Add a row to a CSV file, in place of an older row with the same first
# key_count fields
proc append_figures {file header row {key_count 1}} {
  set lines [list [join $header ,]]
  if {[file exists $file]} {
    set channel [open $file]
    set old [lrange [split [string trimright [read $channel] \n] \n] 1 end]
    close $channel
    set key [lrange $row 0 [expr {$key_count - 1}]]
    foreach line $old {
      if {[lrange [split $line ,] 0 [expr {$key_count - 1}]] ne $key} {
        lappend lines $line
      }
    }
  }
  lappend lines [join $row ,]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

# Report every clock at the given corners: insertion delay and skew at the
# registers, how far each SRAM clock runs ahead of its registers, the
# registers on port paths, and clock slews. Writes TAG_clock.rpt and rows of
# clock.csv, and returns the count of faults.
proc report_clocks {tag corners} {
  set file $::report_dir/${tag}_clock.rpt
  set report [open $file w]
  set faults {}
  set network [clock_network]
  set sinks [dict get $network sinks]

  # Fanout above the Liberty limit means a clock net without its tree
  foreach net [dict get $network nets] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $::cts_cluster_size} {
      lappend faults "clock net [$net getName] drives $loads pins, over $::cts_cluster_size"
    }
  }

  # Every sink on a net, reached by a clock
  foreach inst [instances_of_type BLOCK] {
    foreach iterm [sram_clock_iterms $inst] {
      if {[$iterm getNet] eq "NULL"} {
        lappend faults "[plain_name [$inst getName]]/[[$iterm getMTerm] getName] has no clock net"
      }
    }
  }
  set by_clock {}
  set held_spares 0
  foreach iterm [dict get $sinks register] {
    if {[pin_is_tied_spare "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      incr held_spares
      continue
    }
    set pin [sta_pin $iterm]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      lappend faults "[get_full_name $pin] is reached by no clock"
      continue
    }
    foreach clock $clocks {
      dict lappend by_clock [get_name $clock] $pin
    }
  }

  foreach corner $corners {
    puts $report "== corner $corner\n"
    puts $report [format "%-10s %7s %9s %9s %9s %9s" clock sinks "min ns" "mean ns" "max ns" "skew ns"]
    foreach clock [lsort [dict keys $by_clock]] {
      set lows {}
      set count 0
      set sum 0.0
      set low 1e9
      set high -1e9
      foreach pin [dict get $by_clock $clock] {
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} {
          continue
        }
        set late [lindex $arrival 1]
        set low [expr {min($low, $late)}]
        set high [expr {max($high, $late)}]
        set sum [expr {$sum + $late}]
        incr count
      }
      set skew [expr {$high - $low}]
      puts $report [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f" $clock $count $low \
        [expr {$sum / $count}] $high $skew]
      append_figures $::report_dir/clock.csv \
        {stage corner clock sinks insertion_min_ns insertion_mean_ns insertion_max_ns skew_ns} \
        [list $tag $corner $clock $count [format %.3f $low] [format %.3f [expr {$sum / $count}]] \
          [format %.3f $high] [format %.3f $skew]] 3
      flow_note [format "%s at %s: insertion %.3f to %.3f ns, skew %.3f ns over %d registers" \
        $clock $corner $low $high $skew $count]
      if {$skew > $::clock_skew_limit} {
        lappend faults [format "%s skew %.3f ns at %s, over %.3f" $clock $skew $corner $::clock_skew_limit]
      }
    }

    # SRAM clocks ahead of the registers around each macro, against their
    # schedule. They stand apart from the skew of the registers above.
    puts $report "\n[format "%-46s %9s %9s %9s %9s" "SRAM clock pin" "pin ns" "regs ns" "ahead ns" "aim ns"]"
    foreach inst [instances_of_type BLOCK] {
      set neighbours [sram_neighbours $inst]
      set around [mean_arrival $neighbours $corner]
      foreach iterm [sram_clock_iterms $inst] {
        if {[$iterm getNet] eq "NULL"} {
          continue
        }
        set arrival [clock_arrival [sta_pin $iterm] $corner]
        if {$arrival eq "" || $around eq ""} {
          lappend faults "[plain_name [$inst getName]]/[[$iterm getMTerm] getName] has no clock arrival"
          continue
        }
        set ahead [expr {$around - [lindex $arrival 1]}]
        set advance [sram_advance $inst]
        puts $report [format "%-46s %9.3f %9.3f %9.3f %9.2f" \
          "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]" [lindex $arrival 1] $around $ahead $advance]
        if {$corner eq "slow" && abs($ahead - $advance) > $::sram_advance_tolerance} {
          lappend faults [format "%s/%s runs ahead of its registers by %.3f ns at %s, aim %.2f" \
            [plain_name [$inst getName]] [[$iterm getMTerm] getName] $ahead $corner $advance]
        }
      }
    }

    # Registers on the paths of the timed ports, by clock, against the mean
    # of their clock's arrivals there
    set port_registers {}
    set outputs [get_ports $::port_register_outputs]
    set inputs [get_ports $::port_register_inputs]
    set found [get_fanin -to $outputs -flat -startpoints_only]
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
      lappend found {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"]
    }
    foreach pin $found {
      if {[get_property $pin is_register_clock]} {
        foreach clock [get_property $pin clocks] {
          dict lappend port_registers [get_name $clock] $pin
        }
      }
    }
    puts $report "\n[format "%-10s %9s %9s %9s %9s" "port regs" count "mean ns" "worst ns" "limit ns"]"
    dict for {clock pins} $port_registers {
      set arrivals {}
      foreach pin [lsort -unique $pins] {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
          lappend arrivals [lindex $arrival 1]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set worst 0.0
      foreach arrival $arrivals {
        set worst [expr {max($worst, abs($arrival - $mean))}]
      }
      set period [get_property [get_clocks $clock] period]
      set limit [expr {max($::port_register_share * $period, $::port_register_spread)}]
      puts $report [format "%-10s %9d %9.3f %9.3f %9.3f" $clock [llength $arrivals] $mean $worst $limit]
      if {$worst > $limit} {
        lappend faults [format "registers on %s ports lie %.3f ns from their mean at %s, over %.3f" \
          $clock $worst $corner $limit]
      }
    }

    # Slew at every tree pin, and at the sinks against the sign-off limit
    set worst 0.0
    set worst_pin ""
    set sink_worst 0.0
    set sink_names {}
    foreach kind {register gate macro} {
      foreach iterm [dict get $sinks $kind] {
        dict set sink_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
      }
    }
    foreach iterm [dict get $network pins] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [pin_slew [get_pins $name] $corner]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {[dict exists $sink_names $name]} {
        set sink_worst [expr {max($sink_worst, $slew)}]
        if {$corner eq $::clock_slew_corner && $slew > $::clock_pin_slew_limit} {
          lappend faults [format "clock pin %s slew %.3f ns at %s, over %.3f" [plain_name $name] \
            $slew $corner $::clock_pin_slew_limit]
        }
      }
    }
    puts $report [format "\nworst tree slew %.3f ns at %s, worst clock pin slew %.3f ns" \
      $worst [plain_name $worst_pin] $sink_worst]
    flow_note [format "clock slew at %s: %.3f ns on the tree, %.3f ns at clock pins" $corner $worst $sink_worst]

    # The timer's own limits (Liberty, and the SDC's where set) on tree pins
    set tree_names {}
    foreach iterm [dict get $network pins] {
      dict set tree_names [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
    }
    tee -quiet -variable limits [list report_check_types -max_slew -violators -scenes $corner -digits 3]
    foreach line [split $limits \n] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> name limit slew]
          && [dict exists $tree_names [plain_name $name]]} {
        lappend faults "tree pin [plain_name $name] slew $slew ns at $corner, over its limit $limit"
      }
    }

    tee -quiet -variable skew_text [list report_clock_skew -scenes $corner -digits 3]
    puts $report "\n$skew_text"
  }

  puts $report "\n== spare flops behind closed spare clock gates, without a clock: $held_spares"
  puts $report "\n== faults: [llength $faults]"
  foreach fault $faults {
    puts $report $fault
  }
  close $report
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  flow_note "clock report $file: [llength $faults] faults"
  return [llength $faults]
}

# Fail a stage that was saved already: its checkpoint is set aside as
# NAME_failed, so that make does not take the stage as done.
proc fail_saved_stage {name message} {
  foreach kind {odb def spef} {
    if {[file exists $::result_dir/$name.$kind]} {
      file rename -force $::result_dir/$name.$kind $::result_dir/${name}_failed.$kind
    }
  }
  flow_fail "$message (checkpoint kept as ${name}_failed)"
}

# Check a routed layout: antennas, wiring and the design rules. Loops of
# metal are redundant wire, not opens, so they are counted apart. Returns a
# dict of the counts.
proc check_routed {tag} {
  set counts [dict create router [detailed_route_num_drvs]]
  dict set counts antennas [check_antennas -report_file $::report_dir/${tag}_antenna.rpt]
  set counts [dict merge $counts [hook_wiring_faults]]
  set file $::report_dir/${tag}_check_drc.rpt
  file delete $file
  drt::check_drc -output_file $file
  if {![file exists $file]} {
    flow_fail "drt::check_drc wrote no report"
  }
  set channel [open $file]
  set drc [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  dict set counts drc $drc
  flow_note [format "%s checks: %d router violations, %d DRC markers, %d antenna nets, %d wiring faults, %d loops" \
    $tag [dict get $counts router] $drc [dict get $counts antennas] [dict get $counts wiring] \
    [dict get $counts loops]]
  return $counts
}

# Fail a routed stage on any fault of its checks
proc judge_routed {tag counts} {
  set problems {}
  foreach {key what} {router "router violations" drc "DRC markers" antennas "nets break the antenna rule"
      wiring "wiring faults"} {
    if {[dict get $counts $key] > 0} {
      lappend problems "[dict get $counts $key] $what"
    }
  }
  if {[llength $problems] > 0} {
    fail_saved_stage $tag "routed layout: [join $problems {, }]"
  }
}

# Stage figures for the run records, one row a stage in stages.csv
proc record_stage {tag seconds overflow drc} {
  set area 0.0
  set count 0
  foreach inst [instances_of_type CORE*] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [master_area $inst]}]
    incr count
  }
  set setup_wns [worst_slack -max -scene slow]
  set setup_tns [total_negative_slack -max -scene slow]
  set hold_fast [worst_slack -min -scene fast]
  set hold_slow [worst_slack -min -scene slow]
  flow_note [format "%s: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns (fast) %.3f ns (slow)" \
    $tag $setup_wns $setup_tns $hold_fast $hold_slow]
  flow_note [format "%s: %d cells, %.0f um2, overflow %s, DRC %s, %d s" $tag $count $area $overflow $drc $seconds]
  append_figures $::report_dir/stages.csv \
    {stage setup_wns_slow_ns setup_tns_slow_ns hold_wns_fast_ns hold_wns_slow_ns overflow drc cells cell_area_um2 run_s} \
    [list $tag [format %.3f $setup_wns] [format %.3f $setup_tns] [format %.3f $hold_fast] \
      [format %.3f $hold_slow] $overflow $drc $count [format %.0f $area] $seconds]
}

# Worst paths of a stage at the slow and fast corners
proc report_stage_timing {tag} {
  set file $::report_dir/${tag}_timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 > $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -digits 3 >> $file
  report_checks -path_delay max -scenes slow -group_path_count 50 -format end -digits 3 >> $file
  report_checks -path_delay min -scenes fast -group_path_count 50 -format end -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $file
}

# Read a routed stage's SPEF at each loaded corner, its capacitance scaled
# for that corner
proc read_scaled_spef {file corners} {
  foreach corner $corners {
    set scale [dict get $::extraction_scale $corner]
    set scaled $::report_dir/[file rootname [file tail $file]]_$corner.spef
    if {[catch {exec python3 $::flow_dir/handoff/spef_scale.py --spef $file --scale $scale \
          --out $scaled} message]} {
      flow_fail "scaling $file for $corner: $message"
    }
    read_spef -corner $corner $scaled
    file delete $scaled
  }
  flow_note "parasitics of [file tail $file] scaled by corner: [join [lmap corner $corners {
    list $corner [dict get $::extraction_scale $corner]}] {, }]"
}

# Parasitics from what the stage holds: its own SPEF or a new extraction
# once routed, else the global routes or the placement
proc stage_parasitics {name} {
  if {[file exists $::result_dir/$name.spef]} {
    read_scaled_spef $::result_dir/$name.spef $::loaded_corners
    return "stage's SPEF"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      extract_parasitics -ext_model_file $::rcx_rules
      write_spef $::report_dir/${name}_clock.spef
      read_spef $::report_dir/${name}_clock.spef
      return extraction
    }
  }
  if {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
    return placement
  }
  return "global routes"
}

if {![info exists backend_stage]} {
  source [file join [file dirname [info script]] common.tcl]
  foreach name {CLOCK_REPORT_STAGE CLOCK_REPORT_CORNERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      flow_fail "set $name for the clock report"
    }
  }
  set corners $::env(CLOCK_REPORT_CORNERS)
  load_timed_stage $::env(CLOCK_REPORT_STAGE) $corners
  flow_note "parasitics from the [stage_parasitics $::env(CLOCK_REPORT_STAGE)]"
  set faults [report_clocks "$::env(CLOCK_REPORT_STAGE)_[join $corners _]" $corners]
  if {$faults > 0} {
    flow_fail "$faults clock faults in $::env(CLOCK_REPORT_STAGE) at $corners"
  }
}
