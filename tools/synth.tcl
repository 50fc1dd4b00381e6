set level $::env(SYNTH_LEVEL)
set out_dir $::env(SYNTH_OUT_DIR)
set_thread_count 4

# LIBRARIES
# The first library sets the units (ps, fF), so the macros' views in ns come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SYNTH_DRIVER_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# DESIGN
set rtl_options [list -top $level -library_dir rtl]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options rtl/$level.sv
set_reset_inputs $::env(SYNTH_RESETS)

# Registers keep their RTL names and values, even where constant or equal to
# another, so that the RTL check of sign-off can pair them after the layout.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock gate wrapper names its cell u_icg. Hold every such gate as written,
# also one whose enable synthesis finds constant.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# REPORTS
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/synth_paths.txt
report_cell_usage > $out_dir/synth_cells.txt
report_self_check > $out_dir/synth_check.txt

# Cell counts: every cell, logic cells without buffers and ties (inverters and
# clock gates count as logic), flops, macros and partitions (black boxes,
# which have no area).
set counts [dict create cells 0 logic 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 partitions 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  dict incr counts cells
  if {$cell_area eq ""} {
    dict incr counts partitions
    continue
  }
  set area [expr {$area + $cell_area}]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
  if {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
}
foreach cell [all_registers -edge_triggered -cells] {
  if {![get_property $cell is_macro]} {
    dict incr counts flops
  }
}
set summary [open $out_dir/synth_counts.txt w]
dict for {name value} $counts {
  puts $summary [format "%-12s %d" $name $value]
}
puts $summary [format "%-12s %.1f" area_um2 $area]
puts $summary [format "%-12s %.1f" wns_ps [worst_slack -max]]
close $summary

# NETLIST
# The partitions are hardened at their default parameters, and the timer and
# the layout tools refuse parameters on a black box. Their instances are
# written without them, once the values are seen to be the defaults.
write_netlist $out_dir/synth_raw.v
set file [open $out_dir/synth_raw.v]
set netlist [read $file]
close $file
foreach module $::env(SYNTH_BLACKBOXES) {
  set file [open rtl/$module.sv]
  set defaults [dict create]
  foreach {match name value} [regexp -all -inline {parameter\s+int\s+(\w+)\s*=\s*(\d+)} [read $file]] {
    dict set defaults $name $value
  }
  close $file
  foreach {match values} [regexp -all -inline "\\m$module #\\((\[^;\]*?\\))\\) " $netlist] {
    foreach {setting name value} [regexp -all -inline {\.(\w+)\(32'sh([0-9a-fA-F]+)\)} $values] {
      if {![dict exists $defaults $name] || [dict get $defaults $name] != [expr 0x$value]} {
        puts stderr "ERROR: $module is instantiated with $name = [expr 0x$value], not its default"
        exit 1
      }
    }
  }
  regsub -all "\\m$module #\\(\[^;\]*?\\)\\) " $netlist "$module " netlist
}
set file [open $out_dir/synth.v w]
puts -nonewline $file $netlist
close $file
file delete $out_dir/synth_raw.v
