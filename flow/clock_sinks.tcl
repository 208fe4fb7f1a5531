# Clock sinks by region

source [file join [file dirname [info script]] common.tcl]
set backend_stage clock_sinks
source $flow_dir/report_clock.tcl
source $flow_dir/clock_regions.tcl

# Load the placed stage
set stage $::env(CLOCK_SINKS_STAGE)
read_corner_libraries slow
read_db $result_dir/$stage.odb
read_constraints

# Walk each clock from its pad, and note the gate that each register is behind
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[lsearch -exact $::clock_gate_masters [[$inst getMaster] getName]] >= 0} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

set network [clock_network]
set sinks [dict get $network sinks]
set counts {}
set gate_regs {}
foreach region [clock_region_names] {
  foreach kind {free gated other held gate macro} {
    dict set counts $region,$kind 0
  }
}
foreach iterm [dict get $sinks register] {
  set inst [$iterm getInst]
  set region [clock_region_of_inst $inst]
  set gate [gate_of $iterm]
  set clocks [lmap clock [get_property [sta_pin $iterm] clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    dict incr counts $region,held
  } elseif {[lsearch -exact $clocks clk] < 0} {
    dict incr counts $region,other
  } elseif {$gate eq ""} {
    dict incr counts $region,free
  } else {
    dict incr counts $region,gated
    dict lappend gate_regs [$gate getName] $inst
  }
}
foreach iterm [dict get $sinks gate] {
  dict incr counts [clock_region_of_inst [$iterm getInst]],gate
}
foreach iterm [dict get $sinks macro] {
  dict incr counts [clock_region_of_inst [$iterm getInst]],macro
}

# Region table
set file $report_dir/${stage}_clock_sinks.rpt
set report [open $file w]
puts $report [format "%-8s %9s %9s %9s %9s %7s %7s %7s %7s %7s %7s" region x0 y0 x1 y1 \
  "free" "gated" "in_clk" "spare" "gates" "SRAM"]
foreach region [clock_region_names] {
  lassign [clock_region_box $region] x0 y0 x1 y1
  puts $report [format "%-8s %9.1f %9.1f %9.1f %9.1f %7d %7d %7d %7d %7d %7d" $region $x0 $y0 $x1 $y1 \
    [dict get $counts $region,free] [dict get $counts $region,gated] [dict get $counts $region,other] \
    [dict get $counts $region,held] \
    [dict get $counts $region,gate] [dict get $counts $region,macro]]
}

# Gates: their registers, and how far these lie from the gate
puts $report "\n[format "%-60s %-8s %6s %8s %8s %s" gate region regs "far um" "span um" "register regions"]"
set spans {}
foreach gate_name [lsort [dict keys $gate_regs]] {
  set gate [[ord::get_db_block] findInst $gate_name]
  lassign [inst_xy $gate] gx gy
  set regs [dict get $gate_regs $gate_name]
  set far 0.0
  set xs {}
  set ys {}
  set where {}
  foreach inst $regs {
    lassign [inst_xy $inst] x y
    lappend xs $x
    lappend ys $y
    set far [expr {max($far, abs($x - $gx) + abs($y - $gy))}]
    dict incr where [clock_region_of_inst $inst]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  puts $report [format "%-60s %-8s %6d %8.0f %8.0f %s" [plain_name $gate_name] \
    [clock_region_of_inst $gate] [llength $regs] $far $span $where]
}
close $report
flow_note "clock sinks of $stage by region: $file"
