source flow/vpu_slice/setup.tcl

set out_dir $::env(LEVEL_DIR)

# STRAP PITCH AND OFFSET
# Each bank macro is fed through its thin M4 bars from the straps that cross
# it, and sign-off draws about 0.9 mA from the middle of every bar. One strap
# pair at 5.4 um gave 5 mV across the via alone and 4.4 mV for every um
# along the bar, 1.2% at best against the partition's 1%. The straps are
# therefore twice as dense as in the checker, so that two pairs cross every
# macro, and their offset puts one pair as near to each macro's middle as the
# pitch allows for all eight macros at once.
set strap_pitch 2.7
set pair_middle 0.096
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  set box [$inst getBBox]
  lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set best_offset 0.3
set best_distance $strap_pitch
for {set step 0} {$step < round($strap_pitch / 0.024)} {incr step} {
  set offset [expr {$step * 0.024}]
  set distance 0.0
  foreach middle $middles {
    set off [expr {fmod($middle - $core_left - $offset - $pair_middle, $strap_pitch)}]
    set off [expr {$off < 0 ? $off + $strap_pitch : $off}]
    set distance [expr {max($distance, min($off, $strap_pitch - $off))}]
  }
  if {$distance < $best_distance - 1e-6} {
    set best_distance $distance
    set best_offset $offset
  }
}
puts [format "M5 strap offset %.3f um, farthest macro middle %.3f um from a strap pair" $best_offset $best_distance]

# CORE GRID
# Rails on M1 and M2 follow the rows, and M5 straps carry both supplies
# across them. The straps are the partition's supply pins, which the top
# joins from its M6 straps. They end at the core, so that no M5 signal pin
# on the south edge can lie on one.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $best_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# BANK MACROS
# The macros' supply pins are M4 bars across their full width, so the M5
# straps that pass over each macro drop onto them.
define_pdn_grid -name banks -macro -cells fakeregfile_32x46 -voltage_domains CORE -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_supplies

write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def
