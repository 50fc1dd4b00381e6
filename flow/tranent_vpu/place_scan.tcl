source flow/tranent_vpu/setup.tcl

# Partition halos, as in the floorplan
set halo_x 1.08
set halo_y 1.08
source flow/place_scan.tcl
