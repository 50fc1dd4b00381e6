# SETUP MARGINS OF THE PARTITIONS
# In the measuring run the slice's worst path read +13.1 ps on the global
# routes and -12.6 ps after detailed routing: the global routes are 25 ps
# optimistic there, and repair stopped at its margin of 15 ps. The partitions
# repair to 40 ps on the global routes and to 25 ps after the tree, by Vt and
# size, with no change of placement beyond legalization.
set ::grade_setting(vpu_slice.cts_setup_margin) 25
set ::grade_setting(vpu_slice.route_setup_margin) 40
set ::grade_setting(vpu_checker.cts_setup_margin) 25
set ::grade_setting(vpu_checker.route_setup_margin) 40

# CLOCK GATES OF THE CHECKER
# The checker's worst paths run from the shadow-record inputs through the
# compare into the enables of the clock gates of the eight store-buffer
# entries and of the result registers, SLVT already along the path. The
# gates sit near the root of the tree (their clock at 64 to 100 ps against a
# mean of 188 ps at the registers), so the enable meets an early clock. The
# gates take SLVT, whose enable setup is some 8 ps shorter at SS, with the
# same footprint. A later clock at the store-buffer gates was tried (two
# buffers at each, about 30 ps): it moved the checker's mean clock arrival
# from 188 to 230 ps, past the insertion budget of 200 ps, and every input
# budget with it, so it is not used.
proc ::grade_step_after_tree {} {
  if {$::env(LEVEL) ne "vpu_checker"} {
    return
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gates {u_result_gate.u_icg}
  for {set entry 0} {$entry < 8} {incr entry} {
    lappend gates "u_scratchpad.u_store_buffer.g_entry\[$entry\].u_gate.u_icg"
  }
  foreach name $gates {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
      error "grade: no clock gate $name"
    }
    if {[regsub {_ASAP7_75t_L$} [[$gate getMaster] getName] {_ASAP7_75t_SL} slvt]} {
      $gate swapMaster [$db findMaster $slvt]
    }
    puts "grade: clock gate $name is [[$gate getMaster] getName]"
  }
}
