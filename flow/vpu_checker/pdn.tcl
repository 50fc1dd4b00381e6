source flow/vpu_checker/setup.tcl

set out_dir $::env(LEVEL_DIR)

# CORE GRID
# Rails on M1 and M2 follow the rows, and M5 straps carry both supplies
# across them. The straps are the partition's supply pins, which the top
# joins from its M6 straps. They end at the core, because the signal pins
# on the north and south edges are M5 too, and straps taken on to the die
# edge shorted four scan pins and scan_en there.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SCRATCHPAD MACROS
# The macros' supply pins are M4 bars across their full width, so the M5
# straps that pass over each macro drop onto them.
define_pdn_grid -name scratchpad -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid scratchpad -layers {M4 M5}

pdngen
check_supplies

write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def
