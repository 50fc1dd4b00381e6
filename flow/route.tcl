set out_dir $::env(LEVEL_DIR)

# GLOBAL ROUTE
file delete $out_dir/route_congestion.rpt $out_dir/route_congestion_repaired.rpt
global_route -congestion_report_file $out_dir/route_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_stage $out_dir/route_global_first

# REPAIR ON GLOBAL ROUTES
# Setup in functional mode and hold in both, as after the tree.
grade_step after_global_route
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin [grade_value route_setup_margin 15]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin [grade_value route_hold_margin $hold_margin]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_repaired.rpt

# Detailed routing starts only from global routes without overflow.
set overflow [count_markers $out_dir/route_congestion_repaired.rpt]
if {$overflow > 0} {
  error "$overflow gcell edges overflow after repair, listed in $out_dir/route_congestion_repaired.rpt"
}

estimate_parasitics -global_routing
report_stage $out_dir/route_global
write_db $out_dir/route_global.odb

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this is expected to
# find nothing.
set antennas [check_antennas -report_file $out_dir/route_antennas.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes"
}

# DETAILED ROUTE
# A further call starts from the wires of the last one, and is made only
# while it still lowers the count. Each call is bounded in time where the
# router allows it, so that a route that does not converge stops.
set first_limit {}
set further_limit {}
if {[llength [info procs detailed_route_limits]]} {
  set first_limit [detailed_route_limits 5400]
  set further_limit [detailed_route_limits 1800]
}
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$first_limit
set violations [count_markers $out_dir/route_drc.rpt]
puts "Router violations: $violations"
foreach pass {2 3} {
  if {$violations == 0} break
  detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$further_limit
  set before $violations
  set violations [count_markers $out_dir/route_drc.rpt]
  puts "Router violations after pass $pass: $violations"
  if {$violations >= $before} break
}

# OUTPUTS
# Written ahead of extraction, which drops the router's patches.
write_db $out_dir/route.odb
write_def $out_dir/route.def

# REPORTS
time_extracted $out_dir/route.spef
report_stage $out_dir/route
if {$violations > 0} {
  error "$violations violations left after detailed routing, listed in $out_dir/route_drc.rpt"
}
