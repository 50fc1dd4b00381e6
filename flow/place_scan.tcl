set out_dir $::env(LEVEL_DIR)

# SECOND PLACEMENT
# The chains and the test-enable tree are in, so the cells move on from their
# places to make room for them.
hold_scan_enable_tree
global_placement -timing_driven -virtual_cts -incremental -density 0.65

# LEGALIZATION
# The cells go onto their rows here, so that the database handed on is legal
# and its keep-outs, taps and rails can be checked.
detailed_placement
check_placement -verbose

# CHECKS
check_constrained $out_dir/place_unconstrained.rpt
check_macros $halo_x $halo_y
check_supplies

# OUTPUTS
write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

# REPORTS
estimate_parasitics -placement
report_placement $out_dir/place
