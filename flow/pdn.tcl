# Power grid

source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan_swap

# Connect cells, SRAMs and pads to the supplies
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD!$} -power
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS!$} -ground
add_global_connection -net $power_net -pin_pattern {^vdd$} -power
add_global_connection -net $ground_net -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Tests break a connection here, or in the grid below, to see the checks
# fail.
if {[llength [info procs pdn_hook]]} {
  pdn_hook
}
check_supply_pins

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the core ring, straps and rails
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width \
  -pitch $strap_tm1_pitch -offset $strap_tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_tm2_width \
  -pitch $strap_tm2_pitch -offset $strap_tm2_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 up to the TopMetal1 straps
# The grid keeps off half the halo, so the rails of the nearest rows still
# get their vias up.
set grid_halo [expr {$plan_halo_used / 2.0}]
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_*} -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_stripe_width \
  -pitch $sram_stripe_pitch -offset $sram_stripe_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

if {[llength [info procs pdn_grid_hook]]} {
  pdn_grid_hook
}

# Check rule TM2.bR on the ring and straps. A TopMetal2 line wider than
# 5 um needs 5 um to any parallel TopMetal2 line that runs beside it for
# over 50 um, and pdngen does not know the rule.
set wide_limit [dbu 5.0]
set run_limit [dbu 50.0]
set top_shapes {}
foreach net [list $power_net $ground_net] {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend top_shapes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set rule_faults 0
for {set first 0} {$first < [llength $top_shapes]} {incr first} {
  lassign [lindex $top_shapes $first] net_a ax0 ay0 ax1 ay1
  for {set second [expr {$first + 1}]} {$second < [llength $top_shapes]} {incr second} {
    lassign [lindex $top_shapes $second] net_b bx0 by0 bx1 by1
    set wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide_limit
                    || min($bx1 - $bx0, $by1 - $by0) > $wide_limit}]
    if {!$wide} {
      continue
    }
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {($gap_y > 0 && $gap_y < $wide_limit && $run_x > $run_limit)
        || ($gap_x > 0 && $gap_x < $wide_limit && $run_y > $run_limit)} {
      if {$rule_faults < 10} {
        puts "  TM2.bR: $net_a ([um $ax0] [um $ay0] [um $ax1] [um $ay1]) and $net_b ([um $bx0] [um $by0] [um $bx1] [um $by1])"
      }
      incr rule_faults
    }
  }
}
if {$rule_faults > 0} {
  flow_fail "$rule_faults TopMetal2 pairs break rule TM2.bR"
}
flow_note "TopMetal2 ring and straps keep rule TM2.bR ([llength $top_shapes] shapes)"

# Every supply net must be whole and reach its pads
foreach net [list $power_net $ground_net IOVDD IOVSS] {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/3_pdn_$net.rpt} result]} {
    flow_fail "check_power_grid failed on $net: $result"
  }
  flow_note "check_power_grid $net clean"
}

save_stage 3_pdn
