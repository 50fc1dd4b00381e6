# Wall-time bound of one detailed route call, which the router takes beyond
# OpenROAD's options. A call that runs out of time keeps its wires and
# reports what is left.
proc detailed_route_limits {seconds} {
  list -droute_time_limit $seconds
}
