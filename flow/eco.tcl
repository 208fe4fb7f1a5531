# Timing ECO on the routed layout

source [file join [file dirname [info script]] common.tcl]

# The functional ECO writes 8_eco. A second round under the shift-mode
# constraints (ECO_OUTPUT 9_eco_shift, ECO_SDC, ECO_REPAIR hold) pads the
# scan inputs' hold, which functional mode leaves unconstrained.
set backend_stage 8_eco
if {[info exists ::env(ECO_OUTPUT)] && $::env(ECO_OUTPUT) ne ""} {
  set backend_stage $::env(ECO_OUTPUT)
}
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  set ::env(SDC) $::env(ECO_SDC)
}
set repairs {design setup hold}
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) ne ""} {
  set repairs $::env(ECO_REPAIR)
}
source $flow_dir/report_clock.tcl

set start [clock seconds]
set eco_input $::env(ECO_INPUT)
load_timed_stage $eco_input $timing_corners
if {![file exists $result_dir/$eco_input.spef]} {
  flow_fail "no parasitics $eco_input.spef beside the routed stage"
}
read_scaled_spef $result_dir/$eco_input.spef $timing_corners
set block [ord::get_db_block]
flow_note [format "before the ECO: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast]]

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  return [lsort $pins]
}

proc routed_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

# Note every net's pins and places and every cell's master, so that the
# nets and cells the repair touches can be found afterwards
remove_fillers
set signatures {}
foreach net [routed_nets $block] {
  dict set signatures [$net getName] [net_signature $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, capacitance, setup and hold on the extracted parasitics
global_route -start_incremental
if {"design" in $repairs} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin $routed_setup_margin
}
set before [llength [$block getInsts]]
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin $hold_margin {*}[hook_hold_options]
}
set hold_cells [expr {[llength [$block getInsts]] - $before}]

# Legalize only new and resized cells: the rest stay locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $filler_cells
global_connect
if {[catch {check_placement -verbose -report_file_name $report_dir/${backend_stage}_placement.rpt} message]} {
  flow_fail "check_placement: $message"
}

# Drop the wires of every net whose pins changed or moved, and route those
# nets again
set touched 0
foreach net [routed_nets $block] {
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  incr touched
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && (![dict exists $masters $name]
      || [dict get $masters $name] ne [[$inst getMaster] getName])} {
    incr changed
  }
}
flow_note "ECO: $changed cells new or resized, $hold_cells of them for hold, $touched nets to route again"
global_route -end_incremental

# Past a few hundred changed nets, route every net again on its guide: the
# routed stage's full route converges where an incremental one did not.
if {$touched > $eco_reroute_all_above} {
  foreach net [routed_nets $block] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  flow_note "ECO: over $eco_reroute_all_above nets changed, so every net is routed again"
}
detailed_route -output_drc $report_dir/${backend_stage}_drc.rpt \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -droute_end_iter $route_end_iteration -verbose 1
set counts [check_routed $backend_stage]
check_constraints $backend_stage

# Save before extraction, which drops the router's patches, and stop on
# a faulty layout, whose timing would mean little
save_stage $backend_stage
judge_routed $backend_stage $counts

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $result_dir/$backend_stage.spef
read_scaled_spef $result_dir/$backend_stage.spef $timing_corners
report_stage_timing $backend_stage
set faults [report_clocks $backend_stage $timing_corners]
record_stage $backend_stage [expr {[clock seconds] - $start}] - [dict get $counts drc]
append_figures $report_dir/hold_cells.csv {stage cells} [list $backend_stage $hold_cells]
if {$faults > 0} {
  fail_saved_stage $backend_stage "$faults clock faults, see $report_dir/${backend_stage}_clock.rpt"
}
