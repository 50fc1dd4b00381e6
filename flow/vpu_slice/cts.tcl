source flow/vpu_slice/setup.tcl
source flow/cts.tcl
