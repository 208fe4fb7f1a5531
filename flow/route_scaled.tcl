# Global route with the capacitance scaled by corner

# Scale each routing layer's capacitance for the corner as sign-off scales
# its extraction, route globally and time on the routes. Returns the count
# of layers scaled.
proc scaled_global_route {corner} {
  set scale [dict get $::extraction_scale $corner]
  set channel [open $::rc_script]
  set text [read $channel]
  close $channel
  set layers 0
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
    if {$layer eq "Metal1"} {
      set resistance $::metal1_rc_estimate(resistance)
      set capacitance $::metal1_rc_estimate(capacitance)
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    incr layers
  }
  if {$layers == 0} {
    flow_fail "no layer figures found in $::rc_script"
  }
  foreach {layer share} $::route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route -congestion_iterations $::route_congestion_iterations -allow_congestion
  estimate_parasitics -global_routing
  flow_note "capacitance of $layers layers scaled by $scale for $corner"
  return $layers
}
