set ::clock_tree_built 1
source flow/tranent_vpu/setup.tcl

# LAYER ADJUSTMENTS
# The partitions block M1 to M5 over their whole area, so the top's own
# wires run in the strip and the channels, and over the blocks on M6 and M7.
# A reduction of 0.1 left three M2 edges over in the channels after repair,
# so no layer is reduced.
set_global_routing_layer_adjustment M2-M7 0

set hold_margin 5
source flow/route.tcl
