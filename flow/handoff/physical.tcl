# Chip abstract, netlist and port reference

source [file join [file dirname [info script]] .. common.tcl]

set output_dir $::env(HANDOFF_OUTPUT)
set top $top_module

# Load the copy of the final layout
read_libraries
read_db $result_dir/chip.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sort the placed masters: fill, I/O fill, corners and bond pads carry no
# logic and stay out of the netlist.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP* PAD_SPACER COVER*}
set physical_masters {}
set kept 0
set macros 0
set pads 0
set scan_flops 0
set scan_masters [dict values $scan_twins]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set physical 0
  foreach pattern $physical_types {
    if {[string match $pattern $type]} {
      set physical 1
    }
  }
  if {$physical} {
    dict set physical_masters [$master getName] 1
    continue
  }
  incr kept
  if {$type eq "BLOCK"} {
    incr macros
  } elseif {[string match PAD* $type]} {
    incr pads
  } elseif {[lsearch -exact $scan_masters [$master getName]] >= 0} {
    incr scan_flops
  }
}
set physical_masters [lsort [dict keys $physical_masters]]
flow_note "$kept cells for the netlist: $macros macros, $pads pads, $scan_flops scan flops"
flow_note "left out: [join $physical_masters {, }]"

# Write the reference that the checks compare the views with
set ports {}
set pin_layers {}
set pin_shapes 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  lappend ports [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] [llength $bpins]]
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
      incr pin_shapes
    }
  }
}
# Port nets without routed wire, where the bond pad sits on the pad's pin,
# which the extraction leaves without parasitics. Any other net without
# wire stays a fault of the SPEF check.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
      || [llength [$net getBTerms]] == 0} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
flow_note "[llength $unrouted] port nets without routed wire"

set die [$block getDieArea]
set channel [open $output_dir/reference.tcl w]
puts $channel [list set reference_die [list [um [$die dx]] [um [$die dy]]]]
puts $channel [list set reference_ports [lsort -index 0 $ports]]
puts $channel [list set reference_pin_shapes $pin_shapes]
puts $channel [list set reference_cells $kept]
puts $channel [list set reference_macros $macros]
puts $channel [list set reference_pads $pads]
puts $channel [list set reference_scan_flops $scan_flops]
puts $channel [list set reference_physical_masters $physical_masters]
puts $channel [list set reference_unrouted_nets [lsort $unrouted]]
close $channel
set channel [open $output_dir/physical_masters.txt w]
puts $channel [join $physical_masters \n]
close $channel

# Write the netlist with scan, without the physical-only cells
write_verilog -remove_cells $physical_masters $output_dir/$top.v

# Write the abstract without the bond pad cells, whose metal on the pins'
# layer would otherwise stand as an obstruction over every pin. Their metal
# below that layer stays, as obstructions of the pad's size. The cells are
# removed in this session only.
set pin_layers [dict keys $pin_layers]
set bond_pads 0
foreach inst [$block getInsts] {
  if {![string match COVER* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  set layers {}
  foreach shape [[$inst getMaster] getObstructions] {
    dict set layers [[$shape getTechLayer] getName] 1
  }
  foreach layer [dict keys $layers] {
    if {[lsearch -exact $pin_layers $layer] < 0} {
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  odb::dbInst_destroy $inst
  incr bond_pads
}
flow_note "$bond_pads bond pads under [llength $ports] ports, pins on [join $pin_layers {, }]"
write_abstract_lef $output_dir/$top.lef
flow_note "wrote $top.v and $top.lef"
