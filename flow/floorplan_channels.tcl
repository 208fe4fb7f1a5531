# Channel blockages of the first die

# Soft blockages over the gaps where no SRAM pin faces, reaching past their
# mouths, so the placer leaves the channel ends to the wires.
proc soft_blockage {x0 y0 x1 y1} {
  set x0 [expr {max($x0, $::core_x0)}]
  set x1 [expr {min($x1, $::core_x1)}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set blockage_count 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [box_um $macro(coef,$lane)] coef_x0 coef_y0 coef_x1 coef_y1
  lassign [box_um $macro(list,$lane)] list_x0 list_y0 list_x1 list_y1
  soft_blockage $coef_x1 [expr {max($coef_y0, $list_y0) - $channel_mouth}] \
    $list_x0 [expr {min($coef_y1, $list_y1) + $channel_mouth}]
  incr blockage_count
  if {$lane + 1 < $lane_count} {
    lassign [box_um $macro(stream,$lane)] stream_x0 stream_y0 stream_x1 stream_y1
    lassign [box_um $macro(list,[expr {$lane + 1}])] next_x0 next_y0 next_x1 next_y1
    soft_blockage [expr {$stream_x0 - $channel_mouth}] $next_y1 \
      [expr {$stream_x1 + $channel_mouth}] $stream_y0
    incr blockage_count
  }
}
flow_note "$blockage_count soft blockages over the SRAM gaps"
