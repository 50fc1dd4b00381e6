set ::clock_tree_built 1
source flow/vpu_checker/setup.tcl

# LAYER ADJUSTMENTS
# Horizontal wires crowd the 2.4 um gap between the high data macro and the
# check-bit macro on their way to the result pins, where a reduction of 0.1
# left 139 gcell edges over on M2 and M4. No layer is reduced, so the global
# router sees the tracks that the detailed router has.
set_global_routing_layer_adjustment M2-M5 0

set hold_margin 5
source flow/route.tcl
