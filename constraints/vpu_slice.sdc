# CORE PERIOD
# The core period in ps is one setting. A speed grade's own SDC sets it before
# it reads this file, and every bound below that follows the period is derived
# from it; without it the period is the base's 943 ps.
if {![info exists core_period]} {
  set core_period 943
}

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register bank macros come with a typical view only, so their delays are
# derated by 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Partition ports get 60% of the period outside (566 ps at 943 ps), counted
# from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {round(0.6 * $core_period)}]

# Reset and scan
set_input_delay {*}$outside -max $port_budget [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Issue bundle from the sequencer
set_input_delay {*}$outside -max $port_budget [get_ports iss_*]
set_input_delay {*}$outside -min 0 [get_ports iss_*]

# Load data from the checker
set_input_delay {*}$outside -max $port_budget [get_ports {ld_data* ld_check*}]
set_input_delay {*}$outside -min 0 [get_ports {ld_data* ld_check*}]

# Commit and flush from the checker
set_input_delay {*}$outside -max $port_budget [get_ports {cm_commit cm_flush}]
set_input_delay {*}$outside -min 0 [get_ports {cm_commit cm_flush}]

# Write stream to the checker
set_output_delay {*}$outside -max $port_budget [get_ports wr_*]
set_output_delay {*}$outside -min 0 [get_ports wr_*]
