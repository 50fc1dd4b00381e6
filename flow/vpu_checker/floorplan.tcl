source flow/vpu_checker/setup.tcl

set block [ord::get_db_block]
set out_dir $::env(LEVEL_DIR)

# OUTLINE
# The checker spans both slice rows (97.2 um each) and the 10.8 um channel
# between them. Its width comes from the area at the starting utilization of
# 52%, fixed at RTL freeze: the eight-entry store buffer of the latency change
# made it 7.344 um wider than at the first freeze, where 49.68 um left 61% and
# a detailed route that did not converge.
set die_height 205.2
set die_width 57.024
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

# SCRATCHPAD MACROS
# The two data macros are staggered on either side of the compare logic with
# their pins facing it: the low half against the west edge in the north, the
# high half against the east edge in the south. The check-bit macro stands
# north of the high half with its pins facing west. Each of the west and east
# edges then keeps over 100 um free for pins.
#
# The check-bit macro is held off the east edge by its halo alone, so that
# the column between it and the low half stays about 10 um wide for the low
# half's data on its way to the west pins. A 6.48 um strip at the edge left
# 5 um there, and the checker did not route.
proc find_macro {pattern} {
  set found [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "expected one macro named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set data_low [find_macro *u_data_low*u_macro]
set data_high [find_macro *u_data_high*u_macro]
set check [find_macro *u_check*u_macro]

set halo_x 2.16
set halo_y 1.08
set data_width 16.72
set data_height 84.0
set check_height 42.0
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]

set low_y [expr {$margin + [snap_down [expr {$core_top - $data_height - $margin}] 0.27]}]
set high_x [expr {$margin + [snap_down [expr {$core_right - $data_width - $margin}] 0.054]}]
set check_x [expr {$margin + [snap_down [expr {$core_right - $data_width - $halo_x - $margin}] 0.054]}]
set check_y [expr {$margin + [snap [expr {$data_height + 2 * $halo_y}] 0.27]}]
place_macro -macro_name $data_low -location [list $margin $low_y] -orientation MY -exact
place_macro -macro_name $data_high -location [list $high_x $margin] -orientation R0 -exact
place_macro -macro_name $check -location [list $check_x $check_y] -orientation R0 -exact
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
block_macro_halos $halo_x $halo_y

# PINS
# Write streams come in and load data, commit and the sequencer's signals
# leave on the west, below the low data macro. The result bus leaves east
# above the high data macro, within the middle half of the edge, with the
# fault outputs on the north and scan on the south.
set west_high [expr {$low_y - $halo_y}]
set east_low [expr {$margin + $data_height + $halo_y}]
set east_high [expr {$die_height * 0.75}]
set north_low [expr {$margin + $data_width + $halo_x}]
set south_high [expr {$high_x - $halo_x}]
set centre [expr {$south_high / 2}]

place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.288} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 0.96}] 0] -pin_size {0.024 0.288} -force_to_die_boundary
set_io_pin_constraint -pin_names {m0_wr_* m1_wr_* s0_wr_* s1_wr_* ld_* cm_* sq_*} -region left:$margin-$west_high
set_io_pin_constraint -pin_names {res_*} -region right:$east_low-$east_high
set_io_pin_constraint -pin_names {fault_*} -region top:$north_low-$core_right
set_io_pin_constraint -pin_names {scan_*} -region bottom:$margin-$south_high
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
