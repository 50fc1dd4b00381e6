foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# About 1,500 pixels along the longer side of the die unless IMAGE_PIXELS says
# otherwise, with the supply nets hidden so that the cells and blocks show
set pixels 1500
if {[info exists ::env(IMAGE_PIXELS)]} {
  set pixels $::env(IMAGE_PIXELS)
}
set die [[ord::get_db_block] getDieArea]
set longer [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
set resolution [expr {$longer / double($pixels)}]

set view {}
lappend view {gui::set_display_controls "Nets/Power" visible false}
lappend view {gui::set_display_controls "Nets/Ground" visible false}
lappend view [list save_image -resolution $resolution $::env(IMAGE_OUT)]
gui::show [join $view "; "] false
