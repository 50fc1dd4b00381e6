# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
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
# Partition ports get 60% of the period outside (566 ps), counted from the
# mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset and scan
set_input_delay {*}$outside -max 566 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 566 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Write streams from the four slices
# The shadow records go straight into the compare, so their ports get 50% of the
# period outside (472 ps): the slice's 40% and one channel.
set_input_delay {*}$outside -max 566 [get_ports {m0_wr_* m1_wr_*}]
set_input_delay {*}$outside -min 0 [get_ports {m0_wr_* m1_wr_*}]
set_input_delay {*}$outside -max 472 [get_ports {s0_wr_* s1_wr_*}]
set_input_delay {*}$outside -min 0 [get_ports {s0_wr_* s1_wr_*}]

# Commit and flush to the slices
set_output_delay {*}$outside -max 566 [get_ports {cm_commit cm_flush}]
set_output_delay {*}$outside -min 0 [get_ports {cm_commit cm_flush}]

# Sequencer
set_input_delay {*}$outside -max 566 [get_ports {sq_ld_valid sq_ld_line* sq_retry_limit* sq_fault_clear sq_inject_*}]
set_input_delay {*}$outside -min 0 [get_ports {sq_ld_valid sq_ld_line* sq_retry_limit* sq_fault_clear sq_inject_*}]
set_output_delay {*}$outside -max 566 [get_ports {sq_commit sq_flush sq_fatal sq_mismatch sq_corrected}]
set_output_delay {*}$outside -min 0 [get_ports {sq_commit sq_flush sq_fatal sq_mismatch sq_corrected}]

# Load data to the slices
set_output_delay {*}$outside -max 566 [get_ports {ld_data* ld_check*}]
set_output_delay {*}$outside -min 0 [get_ports {ld_data* ld_check*}]

# Result stream and fault outputs
set_output_delay {*}$outside -max 566 [get_ports {res_valid res_data* fault_mismatch fault_fatal}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data* fault_mismatch fault_fatal}]
