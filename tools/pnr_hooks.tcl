# Router steps outside OpenROAD's command set

# Tree builder options beyond OpenROAD's: bound the skew, which the tree
# builder otherwise spends on timing, and give the slew aim at register
# clock pins and the cells that may drive the sink clusters, so that the
# leaves are sized for the slew limit and not beyond it.
proc hook_cts_options {max_skew {sink_slew {}} {leaf_buffers {}}} {
  set options [list -max_skew $max_skew]
  if {$sink_slew ne ""} {
    lappend options -max_sink_slew $sink_slew
  }
  if {$leaf_buffers ne ""} {
    lappend options -sink_clustering_buffer $leaf_buffers
  }
  return $options
}

# Hold repair options beyond OpenROAD's: pad only the ends that miss the
# margin, and keep nothing in hand at the others. Without it the capture
# round on the 1.0 layout padded the inputs to +1.18 ns at the fast corner
# with 188 cells, against +0.18 ns with 88.
proc hook_hold_options {} {
  return [list -hold_missed_only]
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
