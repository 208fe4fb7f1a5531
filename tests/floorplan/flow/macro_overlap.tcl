# Put the list memory of lane 1 on its coefficient memory
proc floorplan_macro_hook {} {
  foreach {x y} [$::macro(coef,1) getLocation] {}
  $::macro(list,1) setPlacementStatus PLACED
  $::macro(list,1) setLocation $x $y
  $::macro(list,1) setPlacementStatus FIRM
}
