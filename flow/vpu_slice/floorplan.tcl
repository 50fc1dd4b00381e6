source flow/vpu_slice/setup.tcl

set block [ord::get_db_block]
set out_dir $::env(LEVEL_DIR)

# OUTLINE
# The height is chosen so that the top comes out at about 1.6:1 with two
# slices and a channel as tall as the checker. The width came from the area at
# the starting utilization of 53% and was fixed at RTL freeze.
set die_height 97.2
set die_width 110.592
set margin 2.16
lassign [design_area] cell_area macro_area
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, %.1f%% of the core" \
  $cell_area $macro_area $die_width $die_height [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# REGISTER BANK MACROS
# Both read copies of a lane pair are written with the same word, so the
# macros pair up by the net on their first write-data pin. Each pair gets a
# quarter of the width, copy A against the north edge and copy B against the
# south edge, with the pins facing east into the lanes between them.
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  set net [[$inst findITerm {wdata_in[0]}] getNet]
  dict lappend pairs [$net getName] [$inst getName]
}
set pairs [lsort -dictionary -index 0 [lmap pair [dict values $pairs] {lsort -dictionary $pair}]]
if {[llength $pairs] != 4 || [llength [concat {*}$pairs]] != 8} {
  error "expected four pairs of bank macros, found: $pairs"
}

set halo_x 2.16
set halo_y 1.08
set macro_width 6.08
set macro_height 16.8
set core_left $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set pitch [expr {($core_right - $core_left) / 4}]
# The router reaches the macros' M4 pins only when a macro's origin lies on
# the M4 track pitch of 0.048 um. Copy A therefore stands flush with the top
# of the core, as copy B does with its bottom, and not on the row grid,
# which left all 330 pins of the north macros without an access point.
set north_y [snap_down [expr {$core_top - $macro_height}] 0.048]
foreach pair $pairs lane_pair {0 1 2 3} {
  set x [expr {$core_left + [snap_down [expr {($lane_pair + 0.5) * $pitch - $macro_width / 2}] 0.054]}]
  place_macro -macro_name [lindex $pair 0] -location [list $x $north_y] -orientation MY -exact
  place_macro -macro_name [lindex $pair 1] -location [list $x $margin] -orientation MY -exact
  lappend bank_x $x
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
block_macro_halos $halo_x $halo_y

# PINS
# The issue bundle enters from the sequencer on the west, the write stream
# leaves east towards the checker, and the load data and commit come back from
# there. Scan and clock sit in the gap between the middle bank macros.
set pin_low [expr {$margin + $macro_height + $halo_y}]
set pin_high [expr {$north_y - $halo_y}]
set south_gap_low [expr {[lindex $bank_x 1] + $macro_width + $halo_x}]
set south_gap_high [expr {[lindex $bank_x 2] - $halo_x}]
set centre [expr {($south_gap_low + $south_gap_high) / 2}]

place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.288} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 0.96}] 0] -pin_size {0.024 0.288} -force_to_die_boundary
set_io_pin_constraint -pin_names {iss_*} -region left:$pin_low-$pin_high
set_io_pin_constraint -pin_names {wr_* ld_* cm_*} -region right:$pin_low-$pin_high
set_io_pin_constraint -pin_names {scan_*} -region bottom:$south_gap_low-$south_gap_high
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
connect_supplies
check_macros $halo_x $halo_y

write_def $out_dir/floorplan_plain.def
