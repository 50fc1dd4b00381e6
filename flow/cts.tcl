set out_dir $::env(LEVEL_DIR)

# CLOCK WIRES
# The platform's clock estimate is the average of all layers, 51 ohm/um. The
# tree is routed on the upper layers, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Every port that switches gets a buffer of its own, also where a top port
# meets a partition's pin, so that the load and drive seen at the pin do not
# depend on the logic behind it. Nets that a level holds (held_port_nets) are
# released for their buffers and held again from the buffer to the pin.
if {[info exists held_port_nets]} {
  unset_dont_touch [get_nets $held_port_nets]
}
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_L
if {[info exists held_port_nets]} {
  set_dont_touch [get_nets $held_port_nets]
}

# TREES
# One tree for each clock, of SLVT buffers, which keep a partition's insertion
# delay near its budget of 200 ps at SS. The tree builder balances the macros'
# clock pins as leaves of the register tree, each on a buffer of its own, so
# they stay on the clock net while it is built. At the top, the partitions'
# timing views carry their own insertion delay, and their clock pins are
# driven early by that amount.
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
# Port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree gives that arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
estimate_parasitics -placement
report_clock_tree $out_dir/cts_tree.rpt

# SETUP
# The flow SDC leaves scan_en free, and its paths to the clock gates' test
# enables would be repaired at the core period although they shift at 10 ns.
# Setup is repaired in functional mode, as sign-off times it.
grade_step after_tree
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin [grade_value cts_setup_margin 10]
unset_case_analysis [get_ports scan_en]

# HOLD
# Both modes at once. The scan chains and the partition inputs, whose minimum
# input delay is 0 at the mean arrival, take most of the buffers. In the
# checker about 580 inputs need 40 ps at SS, more than the default cap of a
# fifth of the cells allows.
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
