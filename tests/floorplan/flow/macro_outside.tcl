# Push the allocator's table over the east edge of the core
proc floorplan_macro_hook {} {
  foreach {x y} [$::macro(table) getLocation] {}
  set core [[ord::get_db_block] getCoreArea]
  $::macro(table) setPlacementStatus PLACED
  $::macro(table) setLocation [expr {[$core xMax] - [dbu 100]}] $y
  $::macro(table) setPlacementStatus FIRM
}
