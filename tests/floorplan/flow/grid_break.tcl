# Remove every TopMetal1 shape of VDD, straps and ring alike
proc pdn_grid_hook {} {
  set net [[ord::get_db_block] findNet $::power_net]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
