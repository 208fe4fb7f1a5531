# Channel blockages of the compact die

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

# Block the gap between two SRAMs side by side in a row
proc row_gap_blockage {west east} {
  lassign [box_um $west] west_x0 west_y0 west_x1 west_y1
  lassign [box_um $east] east_x0 east_y0 east_x1 east_y1
  soft_blockage $west_x1 [expr {max($west_y0, $east_y0) - $::channel_mouth}] \
    $east_x0 [expr {min($west_y1, $east_y1) + $::channel_mouth}]
}

set blockage_count 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  row_gap_blockage $macro(bank0,$lane) $macro(list,$lane)
  row_gap_blockage $macro(bank1,$lane) $macro(stream,$lane)
  incr blockage_count 2

  # the backs of one band's stream memory and the next band's list memory
  if {$lane + 1 < $lane_count} {
    lassign [box_um $macro(stream,$lane)] stream_x0 stream_y0 stream_x1 stream_y1
    lassign [box_um $macro(list,[expr {$lane + 1}])] next_x0 next_y0 next_x1 next_y1
    soft_blockage [expr {max($stream_x0, $next_x0) - $channel_mouth}] $next_y1 \
      [expr {min($stream_x1, $next_x1) + $channel_mouth}] $stream_y0
    incr blockage_count
  }
}
flow_note "$blockage_count soft blockages over the SRAM gaps"
