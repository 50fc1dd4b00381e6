set ::clock_tree_built 1
source flow/common.tcl

# DESIGN
read_design $::env(LEVEL) $::env(DESIGN_IN)
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}

# CONSTRAINTS
# The mode's SDC is read as the sign-off reads it, so every port budget takes
# the reference pin that the routed clock tree gives, and written back out
# with every object and number resolved.
read_sdc $::env(MODE_SDC)
write_sdc -digits 4 $::env(SDC_OUT)

# SRAM ESTIMATES
# A port whose arcs reach an SRAM macro, or a partition pin on that
# partition's own list, through logic alone rests on the macro's typical-only
# view. The clock ports reach every macro clock pin and are left out here.
proc rests_on_sram {pin listed} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell in $::env(SRAM_CELLS)} {
    return 1
  }
  dict exists $listed $cell [get_property $pin lib_pin_name]
}

if {[info exists ::env(ESTIMATES_OUT)]} {
  set listed {}
  foreach path $::env(BLOCK_ESTIMATES) {
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[regexp {^(\S+) (\S+)$} $line -> cell pin]} {
        dict set listed $cell $pin 1
      }
    }
    close $file
  }

  set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[rests_on_sram $pin $listed]} {
        lappend lines "$::env(LEVEL) $name"
        break
      }
    }
  }
  set file [open $::env(ESTIMATES_OUT) w]
  puts -nonewline $file [join [lmap line $lines {string cat $line \n}] ""]
  close $file
  puts "[llength $lines] ports of $::env(LEVEL) have arcs through an SRAM view"
}
