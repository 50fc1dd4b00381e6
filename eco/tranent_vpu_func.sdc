# MODE
# Functional mode holds the scan enable low, so every flop takes its data input
# and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tranent_vpu.sdc]
