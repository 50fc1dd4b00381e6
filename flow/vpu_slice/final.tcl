set ::clock_tree_built 1
source flow/vpu_slice/setup.tcl
source flow/final.tcl
