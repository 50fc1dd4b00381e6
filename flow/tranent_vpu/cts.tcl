source flow/tranent_vpu/setup.tcl

set out_dir $::env(LEVEL_DIR)

# CLOCK WIRES
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Every port that switches gets a buffer of its own, also where it meets a
# partition's pin, so that the load and drive seen at the pin do not depend
# on what lies behind it. The result nets are released for their buffers and
# held again from the buffer to the pin; the ECO moves those buffers with
# the pins.
unset_dont_touch [get_nets res_*]
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_L
set_dont_touch [get_nets res_*]

# TREES
# One tree for each clock. The partitions' timing views carry their own
# insertion delay, which the tree builder balances the top's registers
# against, so the partitions' clock pins are driven early by that amount.
set limits {}
if {[llength [info procs clock_tree_limits]]} {
  set limits [clock_tree_limits 25 45]
}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  {*}$limits
set_propagated_clock [all_clocks]

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
estimate_parasitics -placement
report_clock_tree $out_dir/cts_tree.rpt

# SETUP
# In functional mode, as after the partitions' trees: the test-enable tree
# shifts at 10 ns.
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
unset_case_analysis [get_ports scan_en]

# HOLD
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
detailed_placement
check_placement -verbose

# OUTPUTS
write_db $out_dir/cts.odb
write_def $out_dir/cts.def

# REPORTS
estimate_parasitics -placement
report_clock_tree $out_dir/cts_tree.rpt
report_stage $out_dir/cts
