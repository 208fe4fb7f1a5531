# Placement guides of the compact die

# Hold each lane's cells in its band for global placement, and let them go
# before repair, whose new buffers belong to no lane and would otherwise be
# pushed out of the bands by legalization.
proc apply_placement_guides {} {
  set block [ord::get_db_block]

  # one region a band, between the columns, over its SRAM rows and channel
  set row_x0 [expr {$::plan_core_x0 + $::plan_west_width}]
  set row_x1 [expr {$::plan_core_x1 - $::plan_east_width}]
  for {set lane 0} {$lane < $::lane_count} {incr lane} {
    set band_top [expr {$::plan_core_y1 - $lane * $::plan_band_height}]
    set band_bottom [expr {$band_top - $::plan_band_height}]
    set region [odb::dbRegion_create $block "lane$lane"]
    $region setRegionType $::lane_region_type
    odb::dbBox_create $region [dbu $row_x0] [dbu $band_bottom] [dbu $row_x1] [dbu $band_top]
    set lane_region($lane) $region
    set lane_cells($lane) 0
  }

  # Registers and instantiated cells carry their path. Gates that synthesis
  # named by number join the lane whose cells read their output, by
  # majority, working back from the registers in a few passes.
  set unnamed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [plain_name [$inst getName]]
    set inst_named($name) $inst
    if {[regexp $::lane_instance_pattern $name -> lane]} {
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
  for {set lane 0} {$lane < $::lane_count} {incr lane} {
    flow_note "lane $lane region: $lane_cells($lane) cells"
  }
}

proc release_placement_guides {} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach inst [$region getRegionInsts] {
      $region removeInst $inst
    }
    odb::dbRegion_destroy $region
  }
  flow_note "lane regions released"
}
