# Cells per unit of a flat netlist

lassign $argv netlist report
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $env(SYNTH_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_rtl -top $env(SYNTH_TOP) $netlist
link_design -as_written

# unit of an instance path
proc unit_of {name} {
  if {[regexp {^u_core\.g_lane\[(\d+)\]\.u_lane\.} $name -> lane]} {
    return lane$lane
  }
  if {[regexp {^u_core\.g_lane\[\d+\]\.u_\w+_station\.} $name]} {
    return stations
  }
  if {[regexp {^u_core\.u_(in|framer|dispatch|alloc|interleave|out)\.} $name -> unit]} {
    return [dict get {in in_if framer framer dispatch dispatch alloc alloc interleave interleave out out} $unit]
  }
  if {[string match u_core.* $name]} {
    return clock_reset_test
  }
  return ""
}

# Registers, macros and instantiated cells carry their path. Made-up gates
# are counted with the unit whose cells read their output, by majority,
# working back from the registers; the rest with the unit that drives them.
set cells [get_cells *]
array set unit {}
array set loads {}
array set drivers {}
set open {}
foreach cell $cells {
  set name [get_full_name $cell]
  set found [unit_of $name]
  if {$found ne ""} {
    set unit($name) $found
    continue
  }
  if {[string match sg13g2_IOPad* [get_property $cell ref_name]]} {
    set unit($name) pads
    continue
  }
  lappend open $name
  set loads($name) {}
  set drivers($name) {}
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    foreach net [get_nets -quiet -of_objects $pin] {
      set other [expr {$direction eq "output" ? "input" : "output"}]
      foreach peer [get_pins -quiet -of_objects $net -filter "direction == $other"] {
        if {[$peer is_top_level_port]} {
          continue
        }
        if {$direction eq "output"} {
          lappend loads($name) [get_full_name [$peer instance]]
        } else {
          lappend drivers($name) [get_full_name [$peer instance]]
        }
      }
    }
  }
}

proc majority {names} {
  global unit
  array set votes {}
  foreach name $names {
    if {[info exists unit($name)] && $unit($name) ne "pads"} {
      incr votes($unit($name))
    }
  }
  set best ""
  set most 0
  foreach candidate [lsort [array names votes]] {
    if {$votes($candidate) > $most} {
      set best $candidate
      set most $votes($candidate)
    }
  }
  return $best
}

foreach side {loads drivers} {
  set changed 1
  while {$changed} {
    set changed 0
    set still {}
    foreach name $open {
      set found [majority [set ${side}($name)]]
      if {$found eq ""} {
        lappend still $name
      } else {
        set unit($name) $found
        set changed 1
      }
    }
    set open $still
  }
}
foreach name $open {
  set unit($name) top
}

# Sum standard cells, flops, buffers and area per unit.
set units {in_if framer dispatch lane0 lane1 lane2 stations alloc interleave out clock_reset_test top}
foreach name $units {
  set count($name) 0
  set flops($name) 0
  set buffers($name) 0
  set area($name) 0.0
}
set pads 0
set macro_count 0
set macro_area 0.0
foreach cell $cells {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [string match RM_* $ref]} {
    incr macro_count
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  if {$unit($name) eq "pads"} {
    incr pads
    continue
  }
  set where $unit($name)
  incr count($where)
  set area($where) [expr {$area($where) + [get_property $cell area]}]
  if {[string match sg13g2_df* $ref] || [string match sg13g2_sdf* $ref] || [string match sg13g2_dl?r* $ref] || [string match sg13g2_dlhq* $ref]} {
    incr flops($where)
  }
  if {[get_property $cell is_buffer]} {
    incr buffers($where)
  }
}

set out [open $report w]
puts $out [format "%-18s %8s %8s %8s %12s" unit cells flops buffers area_um2]
set total_cells 0
set total_flops 0
set total_buffers 0
set total_area 0.0
foreach name $units {
  puts $out [format "%-18s %8d %8d %8d %12.1f" $name $count($name) $flops($name) $buffers($name) $area($name)]
  incr total_cells $count($name)
  incr total_flops $flops($name)
  incr total_buffers $buffers($name)
  set total_area [expr {$total_area + $area($name)}]
}
puts $out [format "%-18s %8d %8d %8d %12.1f" total $total_cells $total_flops $total_buffers $total_area]
puts $out ""
puts $out [format "pads %d, SRAM macros %d (%.1f um2)" $pads $macro_count $macro_area]
puts $out "Gates without a path in their name are counted with the unit that reads them."
close $out
puts "unit_cells: [llength $cells] instances, report in $report"
