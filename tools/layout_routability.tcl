# Routability of a placed block, from a trial global route of a copy of it.
# The crowded places, worst first, go to PREFIX_congestion.rpt, and the
# router's own verdict to PREFIX_routability.rpt.
proc report_routability {prefix} {
  set report ${prefix}_congestion.rpt
  file delete $report
  with_output_to_variable text {
    set routable [check_routability -allow_congestion -report_file $report]
  }
  write_lines ${prefix}_routability.rpt [list $text]

  set places 0
  if {[file exists $report]} {
    set file [open $report]
    set places [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  set figures [expr {$routable ? "yes" : "no"}]
  if {[regexp {asks for (\d+)% of what} $text -> worst]} {
    append figures ", $worst% at worst"
  }
  if {[regexp {(\d+)% of the die asks for over 100%} $text -> share]} {
    append figures ", $share% of die over 100%"
  }
  if {[regexp {leaves (\d+) violations} $text -> violations]} {
    append figures ", $violations trial violations"
  }
  append figures ", $places crowded places"
  return $figures
}
