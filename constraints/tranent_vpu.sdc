# CORE PERIOD
# The core period in ps is one setting. A speed grade's own SDC sets it before
# it reads this file, and every bound below that follows the period is derived
# from it; without it the period is the base's 943 ps.
if {![info exists core_period]} {
  set core_period 943
}

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The partitions' macros come with a typical view only, so their delays are
# derated by 10% each way instead of 5% where the top is timed flat.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeram_256x128 */fakeram_256x64}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Counted from the mean clock arrival at the registers of each clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# West links
set_input_delay {*}$core -max 380 [get_ports {op_valid op_data* din_valid din_data*}]
set_input_delay {*}$core -min 0 [get_ports {op_valid op_data* din_valid din_data*}]
set_output_delay {*}$core -max 380 [get_ports {op_credit din_credit}]
set_output_delay {*}$core -min 0 [get_ports {op_credit din_credit}]

# East result stream
set_output_delay {*}$core -max 380 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data*}]

# Fault outputs
set_output_delay {*}$core -max 380 [get_ports {fault_mismatch fault_fatal}]
set_output_delay {*}$core -min 0 [get_ports {fault_mismatch fault_fatal}]

# APB
set_input_delay {*}$apb -max 4500 [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$apb -max 4500 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {prdata* pready pslverr}]

# Scan
# The last chain (79) holds the flops on pclk and is timed against that clock.
# Chains 0 to 78 are on clk: twelve for each slice, eight for the checker and
# the top's own 23.
set apb_chain 79
set core_scan_in scan_en
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 380 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 380 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 380 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb -max 380 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb -min 0 [get_ports "scan_out\[$apb_chain\]"]

# RESETS
# Both resets are asserted asynchronously and released through two-stage
# synchronizers, so they get no port budget. Their paths are bounded by one
# core period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# rst_n also reaches both credit outputs through the asynchronous clear of the
# core reset synchronizer, which drops the credits as soon as rst_n falls.
# Timing does not trace a clear arc, so no entry here can name that path: the
# bound above would hold it, less the outputs' 380 ps budget, and the
# testbench checks both credits low 50 ps after every fall of rst_n. From the
# synchronizer's clock pin the same gate is timed to the 380 ps budget.

# CLOCK CROSSINGS
# The APB registers and the core meet through synchronized handshakes, and the
# two clocks have no fixed phase. Every path between them is bounded by one
# core period, and none has a hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
