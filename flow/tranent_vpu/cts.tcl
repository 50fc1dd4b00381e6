source flow/tranent_vpu/setup.tcl

# The result nets, held since the setup, are released for their port buffers
# and held again from the buffer to the pin, so that the ECO can move those
# buffers with the pins.
set held_port_nets res_*
source flow/cts.tcl
