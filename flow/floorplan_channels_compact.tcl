# Channel blockages and lane regions of the compact die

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

# One region for each lane band, between the columns: every cell of the
# lane must be placed inside it, and other logic may share it.
set block [ord::get_db_block]
set row_x0 [expr {$core_x0 + $west_width}]
set row_x1 [expr {$row_x0 + $row_span}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set band_top [expr {$core_y1 - $lane * $band_height}]
  set band_bottom [expr {$band_top - $band_height}]
  set region [odb::dbRegion_create $block "lane$lane"]
  $region setRegionType $lane_region_type
  odb::dbBox_create $region [dbu $row_x0] [dbu $band_bottom] [dbu $row_x1] [dbu $band_top]
  set lane_region($lane) $region
  set lane_cells($lane) 0
}
# Registers and instantiated cells carry their path. Gates that synthesis
# named by number join the lane whose cells read their output, by
# majority, working back from the registers in a few passes.
array set lane_of {}
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [plain_name [$inst getName]]
  set inst_named($name) $inst
  if {[regexp $lane_instance_pattern $name -> lane]} {
    set lane_of($name) $lane
  } elseif {[string first . $name] < 0} {
    lappend unnamed $inst
  }
}
for {set pass 0} {$pass < 12 && [llength $unnamed] > 0} {incr pass} {
  set still {}
  set joined 0
  foreach inst $unnamed {
    array unset votes
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set reader [plain_name [[$load getInst] getName]]
        set vote [expr {[info exists lane_of($reader)] ? $lane_of($reader) : "other"}]
        incr votes($vote)
      }
    }
    set best ""
    foreach {vote count} [array get votes] {
      if {$best eq "" || $count > $votes($best)} {
        set best $vote
      }
    }
    if {$best ne "" && $best ne "other"} {
      set lane_of([plain_name [$inst getName]]) $best
      incr joined
    } else {
      lappend still $inst
    }
  }
  set unnamed $still
  if {$joined == 0} {
    break
  }
}
foreach {name lane} [array get lane_of] {
  $lane_region($lane) addInst $inst_named($name)
  incr lane_cells($lane)
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  flow_note "lane $lane region: $lane_cells($lane) cells"
}
