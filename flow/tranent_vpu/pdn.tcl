source flow/tranent_vpu/setup.tcl

set out_dir $::env(LEVEL_DIR)

# CORE GRID
# The top's own rows get M1 and M2 rails and M5 straps, as in the
# partitions. M6 straps run east to west over everything, and M7 straps, the
# top's supply pins, feed them. The M7 straps stand at 5.4 um: at 10.8 um the
# drop at the checker, which only four or five of them cross, was 2.55%
# against the top's 2% once the partitions' power was counted.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between M6 and M7 at the default pitch break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# PARTITIONS
# Each partition's supply pins are its M5 straps, which the M6 straps cross.
define_pdn_grid -name partitions -macro -cells {vpu_slice vpu_checker} -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen
check_supplies

write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def
