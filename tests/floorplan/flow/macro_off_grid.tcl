# Shift the allocator's table by one database unit
proc floorplan_macro_hook {} {
  foreach {x y} [$::macro(table) getLocation] {}
  $::macro(table) setPlacementStatus PLACED
  $::macro(table) setLocation [expr {$x + 1}] $y
  $::macro(table) setPlacementStatus FIRM
}
