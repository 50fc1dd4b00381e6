source [file join [file dirname [info script]] .. constraints tranent_vpu.sdc]

# ECO PORT BUDGETS
# The revision tightens the west links and the east result stream to 470 ps,
# counted from the same register as the base budgets. The credit outputs keep
# their 380 ps.
set_input_delay {*}$core -max 470 [get_ports {op_valid op_data* din_valid din_data*}]
set_output_delay {*}$core -max 470 [get_ports {res_valid res_data*}]
