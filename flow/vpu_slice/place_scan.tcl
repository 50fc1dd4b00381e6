source flow/vpu_slice/setup.tcl

# Macro halos, as in the floorplan
set halo_x 2.16
set halo_y 1.08
source flow/place_scan.tcl
