# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
array set twin_of $scan_twins
set scan_masters {}
foreach {plain scan} $scan_twins {
  lappend scan_masters $scan
}

# Net of a pad's core-side pin, made if the pad drives nothing yet
proc pad_core_net {pad_name pin_name net_name} {
  set inst [find_instance $pad_name]
  if {$inst eq "NULL"} {
    flow_fail "pad $pad_name is not in the netlist"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $iterm connect $net
  }
  return $net
}

set enable_net [pad_core_net $scan_enable_pad p2c scan_enable]

# The twin has two more pins, which swapMaster refuses. Make the twin
# beside the flop, move every connection over, and take the flop's name.
proc swap_to_twin {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set twin [odb::dbInst_create $block $master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      set target [$twin findITerm $pin]
      if {$target eq "NULL"} {
        flow_fail "$name: [$master getName] has no pin $pin"
      }
      $iterm disconnect
      $target connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

# Swap every flop for its scan twin and hang its enable on scan_en
set swapped 0
set area_before 0.0
set area_after 0.0
foreach inst [instances_of_type CORE*] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $scan_masters $master] >= 0} {
    flow_fail "[$inst getName] is a scan flop already; synthesis must not use $master"
  }
  if {![info exists twin_of($master)]} {
    continue
  }
  set area_before [expr {$area_before + [master_area $inst]}]
  set inst [swap_to_twin $inst [$db findMaster $twin_of($master)]]
  set area_after [expr {$area_after + [master_area $inst]}]
  [$inst findITerm $scan_enable_pin] connect $enable_net
  incr swapped
}
if {$swapped == 0} {
  flow_fail "no flop found to swap"
}
flow_note [format "%d flops swapped to scan twins, cell area +%.0f um2" \
  $swapped [expr {$area_after - $area_before}]]

# List the flops that have no twin and so stay out of the chains
set left 0
foreach inst [instances_of_type CORE*] {
  set master [$inst getMaster]
  if {[$master isSequential] && [lsearch -exact $scan_masters [$master getName]] < 0
      && ![string match *lgcp* [$master getName]]} {
    if {$left < 20} {
      flow_note "left out of scan: [$inst getName] ([$master getName])"
    }
    incr left
  }
}
flow_note "$left sequential cells left out of scan"

save_stage 2_scan_swap
