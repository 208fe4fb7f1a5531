# Clock regions of the floorplan

# Each lane band between the columns, with its SRAM rows and channel, then
# the west and east columns, all from the floorplan's own figures
proc clock_region_names {} {
  set names {}
  for {set lane 0} {$lane < $::lane_count} {incr lane} {
    lappend names band$lane
  }
  return [concat $names west east]
}

proc clock_region_box {region} {
  set x0 [expr {$::plan_core_x0 + $::plan_west_width}]
  set x1 [expr {$::plan_core_x1 - $::plan_east_width}]
  switch -glob $region {
    west {
      return [list $::plan_core_x0 $::plan_core_y0 $x0 $::plan_core_y1]
    }
    east {
      return [list $x1 $::plan_core_y0 $::plan_core_x1 $::plan_core_y1]
    }
    band* {
      set lane [string range $region 4 end]
      set top [expr {$::plan_core_y1 - $lane * $::plan_band_height}]
      return [list $x0 [expr {$top - $::plan_band_height}] $x1 $top]
    }
  }
  flow_fail "no clock region $region"
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [um [$box xCenter]] [um [$box yCenter]]]
}

proc clock_region_at {x y} {
  if {$x < $::plan_core_x0 + $::plan_west_width} {
    return west
  }
  if {$x >= $::plan_core_x1 - $::plan_east_width} {
    return east
  }
  set lane [expr {int(floor(($::plan_core_y1 - $y) / $::plan_band_height))}]
  set lane [expr {max(0, min($::lane_count - 1, $lane))}]
  return band$lane
}

proc clock_region_of_inst {inst} {
  return [clock_region_at {*}[inst_xy $inst]]
}
