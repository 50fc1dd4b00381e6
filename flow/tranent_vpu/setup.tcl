source flow/common.tcl

# DESIGN
# The four slices and the checker stand in as hard blocks, by the abstracts
# and timing views of their placed databases.
read_design tranent_vpu $::env(DESIGN_IN)
connect_supplies

# CONSTRAINTS
read_sdc_strict $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The result nets run from the checker's pins to the east pins with one
# buffer each, at the pin from the clock tree on, so that moving the pins
# later needs only new wires and the moved buffers.
set_dont_touch [get_nets res_*]

# The top routes on M1 to M7, over the partitions on M6 and M7. Before the
# floorplan there are no tracks to set them on.
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M2-M7
}
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_layers
}
