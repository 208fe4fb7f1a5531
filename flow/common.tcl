# Stage set-up and checks

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set settings_names {}
foreach settings_file [lsort [glob $flow_dir/settings/*.tcl]] {
  lappend settings_names [file rootname [file tail $settings_file]]
}
source_settings $flow_dir $settings_names

# An override file changes settings or adds hooks for one run, such as the
# bad-input cases under tests/floorplan.
if {[info exists ::env(FLOW_OVERRIDE)] && $::env(FLOW_OVERRIDE) ne ""} {
  puts "flow: settings override $::env(FLOW_OVERRIDE)"
  source $::env(FLOW_OVERRIDE)
}

# router steps that OpenROAD's command set lacks
source $::env(PNR_HOOKS)

set result_dir $::env(PNR_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir

# figures that the floorplan derived, for later stages
if {[file exists $report_dir/floorplan_plan.tcl]} {
  source $report_dir/floorplan_plan.tcl
}

proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc flow_note {message} {
  puts "flow: $message"
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc read_libraries {} {
  foreach file $::liberty_files {
    read_liberty $file
  }
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach file $::cell_lefs {
    read_lef $file
  }
}

# Read the SDC and stop on any warning from the timer. An object that
# matches nothing is only a warning otherwise (STA-0xxx), and the constraint
# would be lost without a trace.
proc read_constraints {} {
  set files [list $::env(SDC)]
  if {[info exists ::env(EXTRA_SDC)]} {
    lappend files {*}$::env(EXTRA_SDC)
  }
  foreach file $files {
    if {![file exists $file]} {
      flow_fail "constraints $file not found"
    }
    tee -variable sdc_log [list read_sdc $file]
    set faults [regexp -all -inline -line {^.*\[(WARNING|ERROR) STA-[0-9]+\].*$} $sdc_log]
    if {[llength $faults] > 0} {
      foreach {line kind} $faults {
        puts $line
      }
      flow_fail "read_sdc $file gave [expr {[llength $faults] / 2}] warnings or errors"
    }
  }
}

proc set_layers {} {
  source $::rc_script
  set_layer_rc -layer Metal1 -resistance $::metal1_rc_estimate(resistance) \
    -capacitance $::metal1_rc_estimate(capacitance)
  set_routing_layers -signal $::signal_layer_min-$::signal_layer_max
}

# Fail the stage on any endpoint that is not timed, such as an output
# without a delay or a register without a clock.
proc check_constraints {tag} {
  set file $::report_dir/${tag}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $file
  set text [read [set channel [open $file]]]
  close $channel

  # Endpoints that the timer lists as unconstrained pass only when a
  # generated clock leaves the chip there (out_clk), or when a maximum
  # delay from an asynchronous input bounds every path to them.
  # Any other finding of the timer fails, as an unclocked register does.
  # Spare flops pass too: the timer sees no clock behind a spare clock
  # gate whose enables are tied low.
  set open_endpoints {}
  set other {}
  set listing ""
  set tied_spares 0
  foreach line [split $text "\n"] {
    if {[regexp {There (are|is) [0-9]+ unconstrained endpoints?} $line]} {
      set listing endpoints
      continue
    }
    if {[regexp {There (are|is) [0-9]+ unclocked register/latch pins?} $line]} {
      set listing unclocked
      continue
    }
    if {$listing eq "endpoints" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      if {![endpoint_is_bounded $name]} {
        lappend open_endpoints $name
      }
      continue
    }
    if {$listing eq "unclocked" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      if {[pin_is_tied_spare $name]} {
        incr tied_spares
      } else {
        lappend open_endpoints $name
      }
      continue
    }
    set listing ""
    if {[string trim $line] ne ""} {
      lappend other [string trim $line]
    }
  }
  if {[llength $open_endpoints] > 0 || [llength $other] > 0} {
    puts $text
    flow_fail "check_setup found unconstrained or unclocked endpoints: [concat $open_endpoints $other] (see $file)"
  }
  if {$tied_spares > 0} {
    flow_note "$tied_spares spare flops behind closed spare clock gates"
  }
  flow_note "check_setup clean"
}

# A spare cell's input on one of the spare tie nets, or a spare flop's
# clock pin behind a spare clock gate whose other inputs are all on them
proc pin_is_tied_spare {name} {
  if {![regexp {^(spare_[^/]+)/([^/]+)$} $name -> inst_name pin_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  if {[is_spare_tie_net $net]} {
    return 1
  }
  if {$pin_name ne $::spare_clock_pin || ![[$inst getMaster] isSequential]} {
    return 0
  }
  foreach driver [$net getITerms] {
    set gate [$driver getInst]
    if {![$driver isOutputSignal] || ![string match spare_* [$gate getName]]
        || [lsearch -exact $::clock_gate_masters [[$gate getMaster] getName]] < 0} {
      continue
    }
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] ne $::spare_clock_pin
          && ([$input getNet] eq "NULL" || ![is_spare_tie_net [$input getNet]])} {
        return 0
      }
    }
    return 1
  }
  return 0
}

proc is_spare_tie_net {net} {
  if {![string match spare_*_low_* [$net getName]]} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $::spare_tie_cell} {
      return 1
    }
  }
  return 0
}

# A port that carries a generated clock, or a pin that a maximum delay
# bounds, counts as constrained.
proc endpoint_is_bounded {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if {[get_full_name $source] eq $name} {
          flow_note "endpoint $name carries clock [get_name $clock]"
          return 1
        }
      }
    }
    return 0
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  set paths [find_timing_paths -to $pin -path_delay max]
  if {[llength $paths] == 0} {
    return 0
  }
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || [string match -nocase "*inf*" $slack]} {
      return 0
    }
  }
  flow_note "endpoint $name bounded by a maximum delay"
  return 1
}

proc load_stage {name} {
  read_libraries
  read_db $::result_dir/$name.odb
  read_constraints
  set_layers
}

proc save_stage {name} {
  write_db $::result_dir/$name.odb
  write_def $::result_dir/$name.def
  flow_note "saved $name"
}

# Find an instance by its plain hierarchical name. The database keeps the
# brackets of generate blocks escaped.
proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Instances by master type
proc instances_of_type {type_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $type_pattern [[$inst getMaster] getType]]} {
      lappend found $inst
    }
  }
  return $found
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Supply pins of every instance must sit on a net after global_connect.
proc check_supply_pins {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        if {$loose < 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
        incr loose
      }
    }
  }
  if {$loose > 0} {
    flow_fail "$loose supply pins left unconnected after global_connect"
  }
  flow_note "every supply pin is connected"
}
