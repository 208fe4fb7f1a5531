# Settings of the die being built

# Source the named settings files, then the die's own files of the same
# names, which change the first die's settings for the compact die.
proc source_settings {flow_dir names} {
  foreach name $names {
    uplevel #0 [list source $flow_dir/settings/$name.tcl]
  }
  if {![info exists ::env(DIE_SETTINGS)] || $::env(DIE_SETTINGS) eq ""} {
    return
  }
  foreach name $names {
    set file $::env(DIE_SETTINGS)/$name.tcl
    if {[file exists $file]} {
      uplevel #0 [list source $file]
    }
  }
}
