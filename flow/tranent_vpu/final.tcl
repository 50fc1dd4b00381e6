set ::clock_tree_built 1
source flow/tranent_vpu/setup.tcl
source flow/final.tcl
