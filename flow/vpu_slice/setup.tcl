source flow/common.tcl

# DESIGN
read_design vpu_slice $::env(DESIGN_IN)
connect_supplies

# CONSTRAINTS
read_sdc_strict $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The partition routes on M1 to M5, and the top takes M6 and M7. Before the
# floorplan there are no tracks to set them on.
proc set_layers {} {
  set_routing_layers -signal M2-M5 -clock M2-M5
}
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_layers
}
