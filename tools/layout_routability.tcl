# Routability of a placed block, from a trial global route of a copy of it.
# The crowded places, worst first, go to PREFIX_congestion.rpt.
proc report_routability {prefix} {
  set report ${prefix}_congestion.rpt
  set routable [check_routability -allow_congestion -report_file $report]
  set places 0
  if {[file exists $report]} {
    set file [open $report]
    set places [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  if {$routable} {
    return "yes, $places crowded places"
  }
  return "no, $places crowded places"
}
