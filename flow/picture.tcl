# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source_settings $flow_dir {design}

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# Drop the rails and vias of the grid, which would hide the cells. The
# display controls can't be set without the GUI.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
