# LIBRARIES AND NETLISTS
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_LEVEL)

# CONSTRAINTS
puts "READ_SDC BEGIN"
read_sdc $::env(CHECK_SDC)
puts "READ_SDC END"

# CHECKS
# Each section is fenced so that the make rule can count what it holds.
puts "CHECK_SETUP BEGIN"
check_setup -verbose
puts "CHECK_SETUP END"
puts "UNCONSTRAINED BEGIN"
report_checks -unconstrained -group_path_count 10 -digits 1
puts "UNCONSTRAINED END"

report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
