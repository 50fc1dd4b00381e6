set ::clock_tree_built 1
source flow/vpu_checker/setup.tcl
source flow/final.tcl
