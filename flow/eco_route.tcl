# Functional ECO, routing of the touched nets alone

# A scratch session from the patched DEF. Every net that the ECO left
# alone becomes a special net whose wiring is fixed shapes, so that the
# router can neither move nor reroute it. The touched nets are routed on
# the ECO's layers, and flow/eco_splice.py takes only their wiring back.

source [file join [file dirname [info script]] common.tcl]

set eco_dir $result_dir/eco
read_physical_libraries
read_def $eco_dir/patched.def
set block [ord::get_db_block]

set channel [open $eco_dir/touched_nets.txt]
set touched {}
foreach name [split [string trim [read $channel]] \n] {
  dict set touched $name 1
}
close $channel

# Hold every other net's wiring as special wires of the same net
proc via_origin {via shape} {
  set box [$via getBBox]
  return [list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
}

set held 0
set held_nets {}
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        flow_fail "ECO: net [$net getName] has a via that is not a technology via"
      }
      lassign [via_origin $via $shape] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
flow_note "ECO: $held nets held as $shapes fixed shapes, [dict size $touched] nets to route"

# Route the touched nets on the ECO's layers
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
detailed_route -output_drc $eco_dir/route_drc.rpt \
  -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -droute_end_iter $route_end_iteration -verbose 1 -bridge_antennas
flow_note "ECO: [detailed_route_num_drvs] router violations on the touched nets"

# Write the touched nets' wiring alone: the held shapes go again, since a
# DEF cannot hold some of them as special wires
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $eco_dir/routed.def
