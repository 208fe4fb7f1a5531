# Functional ECO, netlist change on the spare cells of the base layout

source [file join [file dirname [info script]] common.tcl]

set change_file $::env(ECO_CHANGE)
set base_db $::env(ECO_BASE_DB)
set eco_dir $result_dir/eco
file mkdir $eco_dir

read_db $base_db
set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]
set log [open $report_dir/${eco_stage}_changes.rpt w]
set touched {}
set taken {}
set created {}
set moved_pins {}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# The change file calls these two. Each line of the log names the pin, the
# net it leaves or joins and the RTL line it serves.
proc eco_net {name reason} {
  if {[$::block findNet $name] ne "NULL"} {
    flow_fail "ECO: net $name exists already"
  }
  odb::dbNet_create $::block $name
  lappend ::created $name
  dict set ::touched $name 1
  puts $::log [format "%-8s %-44s %s" net $name "line $reason"]
}

proc eco_pin {inst_name pin_name net_name reason} {
  set inst [find_instance $inst_name]
  if {$inst eq "NULL"} {
    flow_fail "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    flow_fail "ECO: $inst_name has no pin $pin_name"
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    flow_fail "ECO: no net $net_name"
  }
  set net_name [$net getName]
  set spare [string match spare_* $inst_name]
  if {[$iterm isOutputSignal] && !$spare} {
    flow_fail "ECO: $inst_name/$pin_name is an output of a cell that is not a spare"
  }
  if {$spare && [lsearch -exact $::taken $inst_name] < 0} {
    lappend ::taken $inst_name
    puts $::log [format "%-8s %-44s %s" take "$inst_name ([[$inst getMaster] getName])" "line $reason"]
  }
  # Spares and their tie nets are kept from repair; lift that for the edit
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    puts $::log [format "%-8s %-44s %s" cut "$inst_name/$pin_name from [$old getName]" "line $reason"]
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set ::touched $net_name 1
  if {!$spare} {
    lappend ::moved_pins "$inst_name/$pin_name"
  }
  puts $::log [format "%-8s %-44s %s" join "$inst_name/$pin_name to $net_name" "line $reason"]
}

puts $log "ECO $change_file on $base_db"
source $change_file

# Only wires may change: the same instances, and one driver on every net
# that the change touched
if {[llength [$block getInsts]] != $instances_before} {
  flow_fail "ECO: the instance count changed from $instances_before to [llength [$block getInsts]]"
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1} {
    flow_fail "ECO: net $name has $drivers drivers"
  }
  if {$loads == 0 && ![string match spare_*_low_* $name]} {
    flow_fail "ECO: net $name drives nothing"
  }
}

# Drop the wires of every touched net, so that only they are routed again
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $log

set channel [open $eco_dir/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $eco_dir/moved_pins.txt w]
puts $channel [join $moved_pins \n]
close $channel
set channel [open $eco_dir/taken_spares.txt w]
puts $channel [join [lsort $taken] \n]
close $channel
write_def $eco_dir/patched.def
flow_note "ECO: [llength $taken] spares taken, [llength $created] nets made, [dict size $touched] nets to route again"
