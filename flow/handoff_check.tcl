source flow/common.tcl

# LIBRARIES AND NETLIST
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)
puts "HANDOFF_CHECK linked"

# CONSTRAINTS
read_sdc_strict $::env(CHECK_SDC)
puts "HANDOFF_CHECK constraints read"

# TIMING MODELS
# Each of the level's own Liberty files must read.
foreach lib $::env(CHECK_VIEWS) {
  read_liberty $lib
}
puts "HANDOFF_CHECK models read"
