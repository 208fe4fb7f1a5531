# Setup endpoints by cause

# Reads a saved stage (CLASS_STAGE) at the slow corner with the SDC of the
# environment and sorts every endpoint below CLASS_MARGIN_NS of setup slack
# by the cause of its worst path. The report lists each class's count and
# worst slack, with the worst path of each class.

set backend_stage classes
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report_clock.tcl

foreach name {CLASS_STAGE CLASS_MARGIN_NS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flow_fail "set $name for the slack classes"
  }
}
set stage $::env(CLASS_STAGE)
set margin $::env(CLASS_MARGIN_NS)
load_timed_stage $stage {slow}

# A placed stage has no tree yet, and its clocks are timed ideal, as the
# placement stage reports them (CLASS_CLOCKS=ideal).
set ideal_clocks [expr {[info exists ::env(CLASS_CLOCKS)] && $::env(CLASS_CLOCKS) eq "ideal"}]
if {$ideal_clocks} {
  unset_propagated_clock [all_clocks]
  flow_note "clocks ideal"
}

# CLASS_SPEF reads the parasitics of another extraction, such as sign-off's
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
  flow_note "parasitics from $::env(CLASS_SPEF)"
} else {
  flow_note "parasitics from the [stage_parasitics $stage]"
}

# A path counts as a long wire where its cells lie this far apart in sum,
# and as a clock-tree path where the capture clock comes this much earlier
# than the launch clock.
set long_wire_um 1200.0
set early_capture_ns 0.15

proc point_instance {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] == 0} {
    return NULL
  }
  return [find_instance [get_full_name $cell]]
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_macro {inst} {
  return [expr {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"}]
}

# Clock pin of the register, clock gate or macro behind a data pin
proc capture_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $pin]
  set inst [find_instance [get_full_name $cell]]
  if {[is_macro $inst]} {
    set port [lindex [split [lindex [split $name /] end] _] 0]
    return [get_pins -quiet "[get_full_name $cell]/${port}_CLK"]
  }
  set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
  if {[llength $pin] == 0} {
    set pin [get_pins -quiet "[get_full_name $cell]/CLK"]
  }
  return $pin
}

proc late_clock_arrival {pin} {
  if {[llength $pin] != 1} {
    return ""
  }
  set arrival [clock_arrival $pin slow]
  return [expr {$arrival eq "" ? "" : [lindex $arrival 1]}]
}

# Sort one path: its class, cell span, stage count and clock skew
proc classify {path} {
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property $path endpoint]
  set start_inst [point_instance $start_pin]
  set end_inst [point_instance $end_pin]

  set span 0.0
  set previous {}
  set stages 0
  foreach point $points {
    set inst [point_instance [get_property $point pin]]
    if {$inst eq "NULL"} {
      continue
    }
    set centre [instance_centre $inst]
    if {$previous ne "" && $inst ne [lindex $previous 0]} {
      set span [expr {$span + abs([lindex $centre 0] - [lindex $previous 1 0])
        + abs([lindex $centre 1] - [lindex $previous 1 1])}]
      incr stages
    }
    set previous [list $inst $centre]
  }

  set skew ""
  set launch [late_clock_arrival [capture_clock_pin $start_pin]]
  set capture [late_clock_arrival [capture_clock_pin $end_pin]]
  if {$launch ne "" && $capture ne "" && !$::ideal_clocks} {
    set skew [expr {$capture - $launch}]
  }

  if {[is_macro $start_inst]} {
    set class "memory read"
    set master [[$start_inst getMaster] getName]
    set slack [get_property $path slack]
    dict incr ::memory_read_masters $master
    if {![dict exists $::memory_read_worst $master] || $slack < [dict get $::memory_read_worst $master]} {
      dict set ::memory_read_worst $master $slack
    }
  } elseif {[is_macro $end_inst]} {
    set class "memory input"
  } elseif {$skew ne "" && $skew < -$::early_capture_ns} {
    set class "clock tree"
  } elseif {$span > $::long_wire_um} {
    set class "long wire"
  } else {
    set class "logic depth"
  }
  return [list $class $span $stages $skew]
}

# Every endpoint below the margin, its worst path only
set memory_read_masters {}
set memory_read_worst {}
set paths [find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $margin -scene slow]
set classes {}
foreach path $paths {
  set slack [get_property $path slack]
  lassign [classify $path] class span stages skew
  dict lappend classes $class [list $slack $path $span $stages $skew]
}

set file $report_dir/${stage}_classes.rpt
set report [open $file w]
puts $report "stage $stage, SDC $::env(SDC), slow corner, endpoints below $margin ns"
puts $report "parasitics: [expr {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne "" ? $::env(CLASS_SPEF) : "the stage's own"}]"
puts $report [format "%-14s %6s %6s %8s %10s" class below0 count worst "median um"]
set total 0
foreach class {"memory read" "memory input" "long wire" "logic depth" "clock tree"} {
  if {![dict exists $classes $class]} {
    puts $report [format "%-14s %6d %6d %8s %10s" $class 0 0 - -]
    continue
  }
  set rows [lsort -real -index 0 [dict get $classes $class]]
  set failing 0
  foreach row $rows {
    if {[lindex $row 0] < 0} {
      incr failing
    }
  }
  set spans [lsort -real [lmap row $rows {lindex $row 2}]]
  set median [lindex $spans [expr {[llength $spans] / 2}]]
  puts $report [format "%-14s %6d %6d %8.3f %10.0f" $class $failing [llength $rows] \
    [lindex $rows 0 0] $median]
  incr total [llength $rows]
  flow_note [format "%-14s %5d endpoints below 0, %5d below %s, worst %.3f ns" $class \
    $failing [llength $rows] $margin [lindex $rows 0 0]]
}
puts $report "total $total"
foreach {master count} $memory_read_masters {
  puts $report [format "memory read from %s: %d endpoints, worst %.3f ns" $master $count \
    [dict get $memory_read_worst $master]]
}

# Endpoints of each class by unit
foreach class [dict keys $classes] {
  set units {}
  foreach row [dict get $classes $class] {
    set name [get_full_name [get_property [lindex $row 1] endpoint]]
    regexp {^u_core\.([^.]+)} $name -> unit
    if {![info exists unit]} {
      set unit top
    }
    dict incr units $unit
    unset unit
  }
  puts $report "$class by unit: [join [lmap {unit count} $units {list $unit $count}] {, }]"
}

# Worst path of each class, in full
foreach class [dict keys $classes] {
  set row [lindex [lsort -real -index 0 [dict get $classes $class]] 0]
  lassign $row slack path span stages skew
  puts $report "\n== $class: slack [format %.3f $slack], cells [format %.0f $span] um apart in sum,\
    $stages stages, capture minus launch clock [expr {$skew eq "" ? "n/a" : [format %.3f $skew]}] ns"
  tee -quiet -variable text [list report_checks -path_delay max -scenes slow \
    -through [get_property [lindex [get_property $path points] 0] pin] \
    -to [get_property $path endpoint] -format full_clock_expanded -fields {fanout cap slew} -digits 3]
  puts $report $text
}
close $report
flow_note "slack classes in $file"
