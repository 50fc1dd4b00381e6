set ::clock_tree_built 1
source flow/vpu_slice/setup.tcl

# LAYER ADJUSTMENTS
# Usage is lowest on M2 and highest on M4, and the only crowded places are the
# east pin edges of the bank macros. Chains that keep to their clock gates
# carry more wire past those edges, and after the latency change the
# horizontal edges at the north-east corner of a south bank macro were one
# track over with light adjustments of 0.05 to 0.1, so no layer is reduced.
set_global_routing_layer_adjustment M2-M5 0

set hold_margin 5
source flow/route.tcl
