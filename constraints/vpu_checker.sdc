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

# The scratchpad macros come with a typical view only, so their delays are
# derated by 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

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

# Write streams from the four slices
# The shadow records go straight into the compare, so their ports get 50% of the
# period outside (472 ps at 943 ps): the slice's 40% and one channel. A speed
# grade may set another share from its own figures at the top
# (shadow_input_share).
if {![info exists shadow_input_share]} {
  set shadow_input_share 0.5
}
set shadow_budget [expr {round($shadow_input_share * $core_period)}]
set_input_delay {*}$outside -max $port_budget [get_ports {m0_wr_* m1_wr_*}]
set_input_delay {*}$outside -min 0 [get_ports {m0_wr_* m1_wr_*}]
set_input_delay {*}$outside -max $shadow_budget [get_ports {s0_wr_* s1_wr_*}]
set_input_delay {*}$outside -min 0 [get_ports {s0_wr_* s1_wr_*}]

# Commit and flush to the slices
set_output_delay {*}$outside -max $port_budget [get_ports {cm_commit cm_flush}]
set_output_delay {*}$outside -min 0 [get_ports {cm_commit cm_flush}]

# Sequencer
set_input_delay {*}$outside -max $port_budget [get_ports {sq_ld_valid sq_ld_line* sq_retry_limit* sq_fault_clear sq_inject_*}]
set_input_delay {*}$outside -min 0 [get_ports {sq_ld_valid sq_ld_line* sq_retry_limit* sq_fault_clear sq_inject_*}]
set_output_delay {*}$outside -max $port_budget [get_ports {sq_commit sq_flush sq_fatal sq_mismatch sq_corrected}]
set_output_delay {*}$outside -min 0 [get_ports {sq_commit sq_flush sq_fatal sq_mismatch sq_corrected}]

# Load data to the slices
set_output_delay {*}$outside -max $port_budget [get_ports {ld_data* ld_check*}]
set_output_delay {*}$outside -min 0 [get_ports {ld_data* ld_check*}]

# Result stream and fault outputs
# The result stream takes the port budget unless a speed grade sets a share
# of the period of its own for it (result_output_share).
set result_budget $port_budget
if {[info exists result_output_share]} {
  set result_budget [expr {round($result_output_share * $core_period)}]
}
set_output_delay {*}$outside -max $result_budget [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -max $port_budget [get_ports {fault_mismatch fault_fatal}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data* fault_mismatch fault_fatal}]
