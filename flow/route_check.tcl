# Detailed-route result check

# Return the router's violation count after its last pass, from the log of
# one detailed_route call. A log that gives no count stops the stage, since
# the route cannot then be judged.
proc route_violation_count {log} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {![llength $counts]} {
    error "detailed route: the log gives no violation count"
  }
  return [lindex $counts end]
}

# Stop the stage unless the last pass is clean
proc route_violations {log} {
  set count [route_violation_count $log]
  puts "Router violations after the last pass: $count"
  if {$count != 0} {
    error "detailed route left $count violations"
  }
  return $count
}

# List the nets that a router DRC report names as sources
proc route_violation_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {- sources} [regexp -all -line -inline {^\s*srcs:\s*(.*)$} $text] {
    foreach source $sources {
      if {[string first / $source] < 0 && $source ni $nets} { lappend nets $source }
    }
  }
  return $nets
}
