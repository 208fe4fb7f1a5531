# Hand-off view checks

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/settings.tcl
source_settings $flow_dir {design cts scan}
source $::env(HANDOFF_REFERENCE)

set view $::env(HANDOFF_VIEW)
set view_file $::env(HANDOFF_FILE)
set top $top_module
set faults {}

proc fault {message} {
  lappend ::faults $message
}

proc note {message} {
  puts "check: $message"
}

# Run a reader and take each of its warnings and errors as a fault
proc read_clean {command} {
  if {[catch {tee -variable log $command} message]} {
    fault "[lindex $command 0] failed: $message"
    return 0
  }
  set count 0
  foreach line [split $log \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      fault $line
      incr count
    }
  }
  return [expr {$count == 0}]
}

proc finish {} {
  set count [llength $::faults]
  foreach message [lrange $::faults 0 29] {
    puts "  $message"
  }
  if {$count > 30} {
    puts "  ... and [expr {$count - 30}] more"
  }
  if {$count > 0} {
    puts "CHECK FAIL: $::view [file tail $::view_file]: $count faults"
    exit 1
  }
  note "$::view [file tail $::view_file] passed"
  exit 0
}

proc corner_liberty_files {corner} {
  if {![dict exists $::corner_view_names $corner]} {
    fault "no views are named for corner $corner"
    finish
  }
  set files {}
  foreach file $::liberty_files {
    lappend files [string map [dict get $::corner_view_names $corner] $file]
  }
  return $files
}

proc read_cell_libraries {corner} {
  read_lef $::tech_lef
  foreach file $::cell_lefs {
    read_lef $file
  }
  foreach file [corner_liberty_files $corner] {
    read_liberty $file
  }
}

proc read_netlist {file} {
  if {![read_clean [list read_verilog $file]] || ![read_clean [list link_design $::top]]} {
    finish
  }
}

# Signal ports of the database, as name and direction
proc reference_signal_ports {} {
  set ports {}
  foreach port $::reference_ports {
    lassign $port name io_type sig_type
    if {$sig_type ni {POWER GROUND}} {
      dict set ports $name [string tolower $io_type]
    }
  }
  return $ports
}

proc compare_ports {what found} {
  set expected [reference_signal_ports]
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      fault "$what lacks port $name"
    } elseif {[dict get $found $name] ne $direction} {
      fault "$what has $name as [dict get $found $name], the layout as $direction"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      fault "$what has port $name, which the layout lacks"
    }
  }
  return [dict size $found]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc check_lef {} {
  read_lef $::tech_lef
  if {![read_clean [list read_lef $::view_file]]} {
    finish
  }
  set master [[ord::get_db] findMaster $::top]
  if {$master eq "NULL"} {
    fault "no macro $::top"
    finish
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set size [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
  foreach measured $size expected $::reference_die {
    if {abs($measured - $expected) > 0.001} {
      fault "macro size [join $size { x }] um, die [join $::reference_die { x }] um"
    }
  }

  # Pins against the ports and the pad list
  set shapes {}
  set found {}
  foreach port $::reference_ports {
    lassign $port name io_type sig_type pin_count
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fault "no pin $name"
      continue
    }
    if {[$mterm getIoType] ne $io_type || [$mterm getSigType] ne $sig_type} {
      fault "pin $name is [$mterm getIoType] [$mterm getSigType], the port $io_type $sig_type"
    }
    set mpins [$mterm getMPins]
    if {[llength $mpins] != $pin_count} {
      fault "pin $name has [llength $mpins] ports, the layout $pin_count"
    }
    foreach mpin $mpins {
      foreach box [$mpin getGeometry] {
        dict lappend shapes $name [list [[$box getTechLayer] getName] [list \
          [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
          [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]]
      }
    }
    dict set found $name 1
  }
  foreach mterm [$master getMTerms] {
    if {![dict exists $found [$mterm getName]]} {
      fault "pin [$mterm getName] is no port of the layout"
    }
  }
  set shape_count [llength [concat {*}[dict values $shapes]]]
  if {$shape_count != $::reference_pin_shapes} {
    fault "$shape_count pin shapes, the layout has $::reference_pin_shapes"
  }

  # Obstructions must leave every pin free
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list \
      [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
      [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
  }
  if {[dict size $obstructions] == 0} {
    fault "no obstructions"
  }
  dict for {name pin_shapes} $shapes {
    foreach shape $pin_shapes {
      lassign $shape layer rect
      if {![dict exists $obstructions $layer]} {
        continue
      }
      foreach obstruction [dict get $obstructions $layer] {
        if {[overlaps $rect $obstruction]} {
          fault "an obstruction on $layer covers pin $name at [join $rect {, }]"
          break
        }
      }
    }
  }

  # Each bond pad of the pad list must be a pin shape of its port
  set listed 0
  set channel [open $::env(HANDOFF_PADS)]
  foreach line [split [read $channel] \n] {
    if {![regexp {^[0-9]+\s+``([^`]+)``\s.*\s(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> name bond_x bond_y]} {
      continue
    }
    incr listed
    set match 0
    if {[dict exists $shapes $name]} {
      foreach shape [dict get $shapes $name] {
        lassign [lindex $shape 1] x0 y0 x1 y1
        if {abs(($x0 + $x1) / 2 - $bond_x) < 0.01 && abs(($y0 + $y1) / 2 - $bond_y) < 0.01} {
          set match 1
        }
      }
    }
    if {!$match} {
      fault "the pad list puts a bond pad of $name at ($bond_x, $bond_y), where the LEF has no pin of it"
    }
  }
  close $channel
  if {$listed != $::reference_pin_shapes} {
    fault "the pad list has $listed bond pads, the layout $::reference_pin_shapes"
  }
  note [format "macro %s of %s um, %d pins with %d shapes, obstructions on %s, %d bond pads as listed" \
    $::top [join $size { x }] [dict size $found] $shape_count \
    [join [lsort [dict keys $obstructions]] {, }] $listed]
}

# Find an instance by its plain name. Names with brackets are kept escaped.
proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fault "no instance $name"
    finish
  }
  return $inst
}

# Cells that pass a scan path on: one signal input, one signal output
proc is_pass_cell {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Scan data pins and chain ends that a net reaches through pass cells
proc scan_successors {net scan_masters end_iterm} {
  set found {}
  set ended 0
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$iterm eq $end_iterm} {
        set ended 1
      } elseif {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
        if {[[$iterm getMTerm] getName] eq $::scan_data_pin} {
          lappend found $inst
        }
      } elseif {[is_pass_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $ended]
}

# A net reaches a pin directly or through buffers that repair put in
proc reaches_through_buffers {net target} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $target} {
        return 1
      }
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return 0
}

proc check_netlist {} {
  read_cell_libraries slow
  read_netlist $::view_file

  set found {}
  foreach port [get_ports *] {
    dict set found [get_full_name $port] [get_property $port direction]
  }
  set port_count [compare_ports netlist $found]

  # Cells: no physical-only ones, a timing view for every one
  set block [ord::get_db_block]
  set counts {cells 0 macros 0 pads 0 scan 0}
  set masters {}
  set scan_masters [dict values $::scan_twins]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr counts cells
    dict set masters [$master getName] 1
    if {[$master getType] eq "BLOCK"} {
      dict incr counts macros
    } elseif {[string match PAD* [$master getType]]} {
      dict incr counts pads
    } elseif {[lsearch -exact $scan_masters [$master getName]] >= 0} {
      dict incr counts scan
    }
  }
  foreach name [dict keys $masters] {
    if {[lsearch -exact $::reference_physical_masters $name] >= 0} {
      fault "the netlist holds $name, a physical-only cell"
    }
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      fault "$name has no Liberty view"
    }
  }
  foreach {key reference} [list cells $::reference_cells macros $::reference_macros \
      pads $::reference_pads scan $::reference_scan_flops] {
    if {[dict get $counts $key] != $reference} {
      fault "[dict get $counts $key] $key in the netlist, $reference in the layout"
    }
  }

  # Trace every chain from its scan_in pad to its scan-out gate, which
  # drives the scan_out pad
  set on_chains {}
  set lengths {}
  foreach in_pad $::scan_in_pads out_pad $::scan_out_pads out_gate $::scan_out_gates {
    set start [[find_instance $block $in_pad] findITerm p2c]
    set gate [find_instance $block $out_gate]
    if {$gate eq "NULL"} {
      fault "no scan-out gate $out_gate"
      continue
    }
    set end_iterm [$gate findITerm $::scan_out_gate_pin]
    set pad_net [[find_instance $block $out_pad] findITerm c2p]
    if {![reaches_through_buffers [[$gate findITerm X] getNet] $pad_net]} {
      fault "$out_gate does not drive $out_pad"
    }
    set net [$start getNet]
    set length 0
    while {1} {
      lassign [scan_successors $net $scan_masters $end_iterm] next ended
      if {[llength $next] == 0} {
        if {!$ended} {
          fault "the chain from $in_pad breaks after $length flops"
        }
        break
      }
      if {[llength $next] > 1} {
        fault "the chain from $in_pad forks after $length flops"
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $on_chains [$flop getName]]} {
        fault "[$flop getName] is reached twice"
        break
      }
      dict set on_chains [$flop getName] 1
      incr length
      set net NULL
      foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL"} {
        fault "[$flop getName] drives no net"
        break
      }
    }
    lappend lengths $length
  }
  if {[dict size $on_chains] != [dict get $counts scan]} {
    fault "[dict size $on_chains] of [dict get $counts scan] scan flops are on the chains"
  }
  note "linked $::top: $port_count ports, [dict get $counts cells] cells, [dict get $counts macros] macros,\
    [dict get $counts pads] pads, [dict size $masters] masters"
  note "chains of [join $lengths /] scan flops from scan_in to scan_out"
}

proc check_liberty {} {
  set corner $::env(HANDOFF_CORNER)
  if {![read_clean [list read_liberty $::view_file]]} {
    finish
  }
  # The library takes the file's name, such as ammanford_bpc_140_slow
  set library [file rootname [file tail $::view_file]]
  if {![string match ${::top}*_$corner $library]} {
    fault "[file tail $::view_file] is no $corner model of $::top"
    finish
  }
  if {[llength [get_lib_cells -quiet $library/$::top]] != 1} {
    fault "no cell $::top in library $library"
    finish
  }

  # Bus pins stand beside their bits, and only the bits are compared
  set buses {}
  dict for {name direction} [reference_signal_ports] {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
  }
  set found {}
  foreach pin [get_lib_pins $library/$::top/*] {
    set name [get_name $pin]
    if {![dict exists $buses $name]} {
      dict set found $name [get_property $pin direction]
    }
  }
  set port_count [compare_ports "$corner model" $found]

  # Operating point against the corner's cell library
  set channel [open $::view_file]
  set text [read $channel]
  close $channel
  set channel [open [lindex [corner_liberty_files $corner] 0]]
  set cells_text [read $channel]
  close $channel
  set point {}
  foreach key {nom_voltage nom_temperature} {
    regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> model
    regexp "$key\\s*:\\s*(\[-0-9.\]+)" $cells_text -> cells
    if {![info exists model] || ![info exists cells] || abs($model - $cells) > 1e-6} {
      fault "$key of the model differs from the $corner cells"
    } else {
      lappend point $model
    }
    unset -nocomplain model cells
  }

  # Every port that the constraints leave free has a timing group
  set channel [open $::env(HANDOFF_SDC)]
  set held {}
  foreach {line name} [regexp -all -inline -line \
      {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} [read $channel]] {
    dict set held [string trim $name] 1
  }
  close $channel
  set groups {}
  set starts [regexp -all -indices -inline {pin\("[^"]+"\)\s*\{} $text]
  for {set index 0} {$index < [llength $starts]} {incr index} {
    set from [lindex $starts $index 0]
    set to [expr {$index + 1 < [llength $starts] ? [lindex $starts [expr {$index + 1}] 0] : [string length $text]}]
    set block [string range $text $from $to]
    regexp {pin\("([^"]+)"\)} $block -> name
    dict set groups $name [regexp -all {timing\s*\(\s*\)} $block]
  }
  set timed 0
  set constant {}
  dict for {name direction} [reference_signal_ports] {
    if {[dict exists $held $name]} {
      continue
    }
    if {[lsearch -exact $::scan_out_ports $name] >= 0} {
      if {![dict exists $groups $name]} {
        fault "port $name is missing from the $corner model"
      }
      lappend constant $name
      continue
    }
    if {![dict exists $groups $name] || [dict get $groups $name] == 0} {
      fault "port $name has no timing in the $corner model"
    } else {
      incr timed
    }
  }
  note "$library: $port_count ports, $timed with timing, held constant: [join [dict keys $held] {, }],\
    constant through the scan-out gates: [join $constant {, }], [lindex $point 0] V, [lindex $point 1] C"
}

proc check_spef {} {
  set corner $::env(HANDOFF_CORNER)
  read_cell_libraries $corner
  read_netlist $::env(HANDOFF_NETLIST)
  if {![read_clean [list read_spef $::view_file]]} {
    finish
  }

  # Drivers without parasitics pass only when nothing loads their net, or
  # when it is a port's net that the layout leaves without wire
  set unrouted {}
  foreach name $::reference_unrouted_nets {
    dict set unrouted [string map {\\ ""} $name] 1
  }
  tee -quiet -variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found ([0-9]+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $report -> partial]} {
    fault "report_parasitic_annotation gave no counts"
    finish
  }
  if {$partial > 0} {
    fault "$partial drivers are annotated in part"
  }
  set open_ended 0
  set without_wire 0
  set listing 0
  foreach line [split $report \n] {
    if {[regexp {Found ([0-9]+) (partially )?unannotated} $line -> count partly]} {
      set listing [expr {$partly eq ""}]
      continue
    }
    if {!$listing || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    # A port's net carries the port's name
    set pin [get_pins -quiet $name]
    if {[llength $pin] > 0} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    set loads 0
    if {[llength $net] > 0} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction != output"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction != input"]]}]
    }
    if {$loads > 0 && [llength $net] == 1 && [dict exists $unrouted [string map {\\ ""} [get_full_name $net]]]} {
      incr without_wire
    } elseif {$loads > 0} {
      fault "net of $name has $loads loads and no parasitics"
    } else {
      incr open_ended
    }
  }
  set nets [llength [get_nets *]]
  note "$nets nets, every one with wire and loads annotated, $without_wire port nets without wire,\
    $open_ended unloaded outputs without wire"
}

note "reading [file tail $view_file] as $view"
switch $view {
  lef {check_lef}
  netlist {check_netlist}
  liberty {check_liberty}
  spef {check_spef}
  default {
    fault "unknown view $view"
  }
}
finish
