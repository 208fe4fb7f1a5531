# Global routing and repair on the global routes

source [file join [file dirname [info script]] common.tcl]
set backend_stage 7_grt
source $flow_dir/report_clock.tcl

set start [clock seconds]
load_timed_stage 6_cts $timing_corners
set block [ord::get_db_block]

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc add_diode {net x y} {
  set master [[ord::get_db] findMaster $::antenna_diode]
  set inst [odb::dbInst_create $::block $master "sram_diode_[incr ::diode_count]"]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# Put a diode beside every SRAM input, clear of the halo, and beside every
# gate that an SRAM output drives. Inputs held by a tie cell get none,
# because repair keeps a tie beside each of them.
set diode_count 0
if {$sram_pin_diodes} {
  foreach inst [instances_of_type BLOCK] {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [tied $net]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        set below [expr {abs($y - [$box yMin]) < abs($y - [$box yMax])}]
        set y [expr {$below ? [$box yMin] - [dbu 25] : [$box yMax] + [dbu 25]}]
        add_diode $net [um $x] [um $y]
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net [um $x] [um $y]
        }
      }
    }
  }
  global_connect
  detailed_placement
  flow_note "$diode_count diodes beside the SRAM pins and the gates they drive"
}

# Read the overflow of a routing step from its congestion report, one
# marker for each gcell edge over its capacity: the edges and the tracks
# missing on them. The router writes the report only when it has markers.
proc route_overflow {file} {
  if {![file exists $file]} {
    return {0 0}
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set edges [regexp -all -line {^violation type:} $text]
  set tracks 0
  foreach {match over} [regexp -all -inline {congestion:([0-9]+)} $text] {
    incr tracks $over
  }
  return [list $edges $tracks]
}

# Route globally. The router's own verdict on congestion is left to the
# checks of this stage.
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set congestion_file $report_dir/7_grt_congestion.rpt
file delete $congestion_file
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $congestion_file -allow_congestion
lassign [route_overflow $congestion_file] edges overflow
flow_note "global route: overflow of $overflow tracks on $edges gcell edges"

# Stop before repair on any overflow, which repair would only add to
if {$edges > 0} {
  flow_fail "global routing left an overflow of $overflow tracks on $edges gcell edges"
}
estimate_parasitics -global_routing
flow_note [format "on the global routes: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast]]

# Repair on the global routes, rerouting only the nets that change
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_data_wire_um
repair_timing -setup -setup_margin $setup_margin
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $before}]
flow_note "hold repair added $hold_cells cells"
detailed_placement
file delete $congestion_file
global_route -end_incremental
lassign [route_overflow $congestion_file] edges overflow

# Repair antennas on the global routes
set diodes [repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin]
flow_note "antenna repair: [llength $diodes] diodes"
global_connect
if {[catch {check_placement -verbose -report_file_name $report_dir/7_grt_check.rpt} message]} {
  flow_fail "check_placement: $message"
}
set antennas [check_antennas -report_file $report_dir/7_grt_antenna.rpt]
flow_note "antenna check on the global routes: $antennas nets"

estimate_parasitics -global_routing
check_constraints 7_grt
save_stage 7_grt
write_guides $result_dir/7_grt.guide

# Report and judge the stage
report_stage_timing 7_grt
record_stage 7_grt [expr {[clock seconds] - $start}] $overflow -
append_figures $report_dir/hold_cells.csv {stage cells} [list 7_grt $hold_cells]
if {$edges > 0} {
  fail_saved_stage 7_grt "global routing left an overflow of $overflow tracks on $edges gcell edges"
}
if {$antennas > 0} {
  fail_saved_stage 7_grt "$antennas nets break the antenna rule on the global routes"
}
