set ::clock_tree_built 1
source flow/vpu_slice/setup.tcl

# LAYER ADJUSTMENTS
# Usage is lowest on M2 and highest on M4, and the only crowded places are the
# east pin edges of the bank macros. Light adjustments leave no overflow
# there, where 0.25 on M3 to M5 and 0.3 on M2 left three edges over. After the
# latency change the horizontal edges at the north-east corner of a south bank
# macro were one track over, so the horizontal layers keep no reserve beyond 5%
# on M2.
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.1

set hold_margin 5
source flow/route.tcl
