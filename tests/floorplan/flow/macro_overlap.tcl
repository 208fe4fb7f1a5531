# Put the list memory of lane 1 on its coefficient memory, or on the upper
# bank where the die holds it in banks
proc floorplan_macro_hook {} {
  set under [expr {[info exists ::macro(coef,1)] ? "coef,1" : "bank0,1"}]
  foreach {x y} [$::macro($under) getLocation] {}
  $::macro(list,1) setPlacementStatus PLACED
  $::macro(list,1) setLocation $x $y
  $::macro(list,1) setPlacementStatus FIRM
}
