source flow/vpu_checker/setup.tcl

set out_dir $::env(LEVEL_DIR)

# FIRST PLACEMENT
# Timing-driven at SS against the ideal clock, to give the scan flops the
# places by which the chains are stitched.
global_placement -timing_driven -virtual_cts -density 0.65
write_def $out_dir/place_plain.def
