source flow/tranent_vpu/setup.tcl

set out_dir $::env(LEVEL_DIR)

# CORE GRID
# The top's own rows get M1 and M2 rails and M5 straps, as in the
# partitions. M6 straps run east to west over everything, and M7 straps, the
# top's supply pins, feed them. The M7 straps stand at 5.4 um: at 10.8 um the
# drop at the checker, which only four or five of them cross, was 2.55%
# against the top's 2% once the partitions' power was counted.
# M6 PAIRS OVER THE PARTITIONS' CENTRE LINES
# Sign-off's drop analysis attaches each partition's power at the middle of each of its M5
# supply pins, so the 0.12 um pin between that point and the nearest M6 strap carried most of
# the top's drop: 2.03% with the VDD strap 0.9 um from the middle, and 2.25% with 0.544 um
# straps whose VDD strap lay 1.3 um from it. Each M6 pair (VSS, then VDD) is therefore placed
# to straddle the partitions' centre lines, which all lie on one 5.4 um grid. The offset is
# that of the first strap's centre line from the core's edge.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
set centres {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in {vpu_slice vpu_checker}} {
    set box [$inst getBBox]
    lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
if {[llength $centres] != 5} {
  error "pdn: found [llength $centres] partitions, expected 5"
}
set residue [expr {[lindex $centres 0] - floor([lindex $centres 0] / $m6_pitch) * $m6_pitch}]
foreach centre $centres {
  set other [expr {$centre - floor($centre / $m6_pitch) * $m6_pitch}]
  if {abs($other - $residue) > 0.001} {
    error "pdn: the partitions' centre lines do not lie on one $m6_pitch um grid ($centres)"
  }
}
set m6_offset [expr {[lindex $centres 0] - ($m6_width + $m6_spacing) / 2.0 - $core_y}]
set m6_offset [expr {$m6_offset - floor($m6_offset / $m6_pitch) * $m6_pitch}]
puts [format "M6 pairs straddle y = %.3f um modulo %.1f um (offset %.3f um)" $residue $m6_pitch $m6_offset]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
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
