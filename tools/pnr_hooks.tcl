# Router steps outside OpenROAD's command set

# Tree builder options beyond OpenROAD's: bound the skew, which the tree
# builder otherwise spends on timing.
proc hook_cts_options {max_skew} {
  return [list -max_skew $max_skew]
}

# Congestion forecast from a trial global route; returns 1 if it routes
proc hook_routability {iterations report_file} {
  return [check_routability -congestion_iterations $iterations -report_file $report_file]
}

# Wiring faults and metal loops of a routed layout, as a dict
proc hook_wiring_faults {} {
  tee -variable wiring_log {check_wiring -verbose}
  if {![regexp {check_wiring: ([0-9]+) faults} $wiring_log -> total]} {
    flow_fail "the wiring check gave no count"
  }
  set loops [regexp -all -line {^Loop } $wiring_log]
  return [dict create loops $loops wiring [expr {$total - $loops}]]
}
