# ROUTE VIOLATIONS
# The router's report lists one "violation type" line for each violation left, and is empty for a clean route.
proc check_route_clean {report} {
  if {![file exists $report]} {
    error "no violation report from the detailed route at $report"
  }
  set file [open $report]
  set violations [regexp -all {violation type:} [read $file]]
  close $file
  if {$violations} {
    error "the detailed route left $violations violations ($report)"
  }
}
