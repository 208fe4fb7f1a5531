# SRAM placement of the first die

# Find the SRAMs by name
set block [ord::get_db_block]
foreach role {coef list stream} {
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set macro($role,$lane) ""
  }
}
set macro(table) ""
foreach inst [instances_of_type BLOCK] {
  set name [plain_name [$inst getName]]
  set matched 0
  foreach role {coef list stream} {
    if {[regexp [set macro_pattern_$role] $name -> lane]} {
      set macro($role,$lane) $inst
      set matched 1
    }
  }
  if {[regexp $macro_pattern_table $name]} {
    set macro(table) $inst
    set matched 1
  }
  if {!$matched} {
    flow_fail "macro $name has no place in the floorplan"
  }
}
foreach key [array names macro] {
  if {$macro($key) eq ""} {
    flow_fail "no macro found for $key"
  }
}

proc macro_width {inst} { return [um [[$inst getMaster] getWidth]] }
proc macro_height {inst} { return [um [[$inst getMaster] getHeight]] }

set coef_width [macro_width $macro(coef,0)]
set coef_height [macro_height $macro(coef,0)]
set list_width [macro_width $macro(list,0)]
set list_height [macro_height $macro(list,0)]
set stream_width [macro_width $macro(stream,0)]
set stream_height [macro_height $macro(stream,0)]
set table_width [macro_width $macro(table)]
set table_height [macro_height $macro(table)]

# Fit the columns: the west column keeps its width where it can, the east
# one takes the rest and needs the table plus its halos. Halos shrink only
# where even the narrowest west column leaves too little.
set halo $macro_halo
while {1} {
  set row_span [expr {4 * $halo + $coef_width + $list_width}]
  set east_needed [expr {$table_width + 2 * $halo}]
  set spare [expr {$core_width - $row_span}]
  set west_width [expr {min($west_column_width, $spare - $east_needed)}]
  if {$west_width >= $west_column_min} {
    break
  }
  if {$halo <= $macro_halo_min} {
    flow_fail [format "SRAM rows need %.0f um and the columns %.0f um of a %.0f um core" \
      $row_span [expr {$west_column_min + $east_needed}] $core_width]
  }
  set halo [expr {$halo - 1}]
}
set west_width [snap_down $west_width $site_width]
set east_width [expr {$core_width - $west_width - $row_span}]
flow_note [format "west column %.1f um, SRAM rows %.1f um, east column %.1f um, halo %d um" \
  $west_width $row_span $east_width $halo]

set band_height [expr {$core_height / $lane_count}]
set channel_height [expr {$band_height - 4 * $halo - max($coef_height, $list_height) - $stream_height}]
flow_note [format "lane bands %.1f um high, channel between SRAM rows %.1f um" \
  $band_height $channel_height]
if {$channel_height < 2 * $halo} {
  flow_fail "the lane channel is only $channel_height um high"
}

# Place on the site and row grid, so rows line up with every macro edge
# that faces the logic.
proc grid_x {x} { return [expr {$::core_x0 + [snap_down [expr {$x - $::core_x0}] $::site_width]}] }
proc grid_y_down {y} { return [expr {$::core_y0 + [snap_down [expr {$y - $::core_y0}] $::row_height]}] }
proc grid_y_up {y} { return [expr {$::core_y0 + [snap_up [expr {$y - $::core_y0}] $::row_height]}] }

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set coef_x [grid_x [expr {$core_x0 + $west_width + $halo}]]
set list_x [grid_x [expr {$coef_x + $coef_width + 2 * $halo}]]
set stream_x [grid_x [expr {$list_x + $list_width - $stream_width}]]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set band_top [expr {$core_y1 - $lane * $band_height}]
  set band_bottom [expr {$band_top - $band_height}]
  put_macro $macro(coef,$lane) $coef_x \
    [grid_y_down [expr {$band_top - $halo - $coef_height}]] $orient_coef
  put_macro $macro(list,$lane) $list_x \
    [grid_y_down [expr {$band_top - $halo - $list_height}]] $orient_list
  put_macro $macro(stream,$lane) $stream_x \
    [grid_y_up [expr {$band_bottom + $halo}]] $orient_stream
}

# The allocator's table stands in the east column level with the middle
# band's upper row, its pins facing down. Centred on the band, it had
# closed the east end of that band's channel, where the router then took
# nets 900 um round the table on Metal1.
set middle_top [expr {$core_y1 - ($lane_count / 2) * $band_height}]
set table_x [grid_x [expr {$core_x1 - $east_width + ($east_width - $table_width) / 2}]]
put_macro $macro(table) $table_x [grid_y_down [expr {$middle_top - $halo - $table_height}]] $orient_table
