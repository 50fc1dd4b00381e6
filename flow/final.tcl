set out_dir $::env(LEVEL_DIR)

# FILLERS
# Every gap in the rows is filled, around the taps, with fillers of the
# threshold voltage of the cells beside them. Decap cells are left out
# because those placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose
check_supplies

# OUTPUTS
# Written ahead of extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# REPORTS
time_extracted $out_dir/final.spef
report_clock_tree $out_dir/final_tree.rpt
report_stage $out_dir/final
