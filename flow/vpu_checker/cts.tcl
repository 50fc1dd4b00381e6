source flow/vpu_checker/setup.tcl
source flow/cts.tcl
