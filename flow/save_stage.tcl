source flow/$::env(LEVEL)/setup.tcl

report_design_area
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
