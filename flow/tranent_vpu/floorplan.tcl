source flow/tranent_vpu/setup.tcl

set block [ord::get_db_block]
set out_dir $::env(LEVEL_DIR)
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
proc block_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [block_size u_slice_main0] slice_width slice_height
lassign [block_size u_checker] checker_width checker_height

# OUTLINE
# From west to east: the sequencer strip, the main column, the shadow column
# and the checker, as the data flows. The slices stand two to a column with a
# channel between the rows, and the checker is exactly as tall as a column and
# as the core. The die is fixed at RTL freeze, and the strip gave the checker
# 7.344 um at the latency change, which leaves the main column at 37.584 um.
# Block origins sit on a 0.432 um grid, where the sites and the partitions'
# M5 tracks meet the top's.
set margin 2.16
set halo 1.08
set channel [expr {$checker_height - 2 * $slice_height}]
set core_height $checker_height
set cell_area [lindex [design_area] 0]
set die_height [expr {$core_height + 2 * $margin}]
set main_x 37.584
set shadow_x [expr {$main_x + $slice_width + $channel}]
set checker_x [expr {$shadow_x + $slice_width + $channel}]

# A column of rows between the checker and the east margin holds the buffers
# of the east pins, which must sit at their pins for the ECO's move. With the
# halo it is 3.456 um wide (eight grid steps).
set port_column 2.376
set die_width [expr {$checker_x + $checker_width + $halo + $port_column + $margin}]
set strip_east [expr {$main_x - $halo}]
puts [format "Outline: top cells %.1f um2, strip %.3f um, channels %.3f um, die %.3f x %.3f um (%.2f:1)" \
  $cell_area [expr {$strip_east - $margin}] $channel $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# The main copy is issued first, so it sits beside the sequencer. The shadow
# records are the late ones at the checker, so the shadow column stands
# against it. Lanes 0 to 7 (slice 0 of each copy) take the north row.
set south_y $margin
set north_y [expr {$margin + $slice_height + $channel}]
place_macro -macro_name u_slice_main0 -location [list $main_x $north_y] -orientation R0 -exact
place_macro -macro_name u_slice_main1 -location [list $main_x $south_y] -orientation R0 -exact
place_macro -macro_name u_slice_shadow0 -location [list $shadow_x $north_y] -orientation R0 -exact
place_macro -macro_name u_slice_shadow1 -location [list $shadow_x $south_y] -orientation R0 -exact
place_macro -macro_name u_checker -location [list $checker_x $margin] -orientation R0 -exact
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
block_macro_halos $halo $halo

# PINS
# Operations and data-in arrive on the west, and the result bus leaves east
# in front of the checker's own result pins, within the middle half of the
# edge. APB enters north over the strip, where its registers are, and the
# fault outputs leave north over the checker. Scan, clock and reset come from
# the south, the clock in the channel between the main and shadow columns.
set clock_x [expr {$main_x + $slice_width + $channel / 2}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.288} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 0.96}] 0] -pin_size {0.024 0.288} -force_to_die_boundary
set_io_pin_constraint -pin_names {op_* din_*} -region left:*
set_io_pin_constraint -pin_names {res_*} -region right:[expr {$die_height / 4}]-[expr {$die_height * 3 / 4}]
set_io_pin_constraint -pin_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr} \
  -region top:$margin-$strip_east
set_io_pin_constraint -pin_names {fault_*} -region top:$checker_x-[expr {$checker_x + $checker_width}]
set_io_pin_constraint -pin_names {scan_*} -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo
connect_supplies
check_macros $halo $halo

write_def $out_dir/floorplan_plain.def
