set ::clock_tree_built 1
source flow/$::env(LEVEL)/setup.tcl

set name $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)

if {[info exists ::env(VIEW_CORNER)]} {
  # TIMING VIEW
  # From the routed database with extracted wires and the built clock tree,
  # so that the arcs carry the partition's own insertion delay.
  set corner $::env(VIEW_CORNER)
  time_extracted $out_dir/views_$corner.spef
  write_timing_model -library_name ${name}_$corner -cell_name $name $out_dir/${name}_$corner.lib
} else {
  # ABSTRACT
  # Every layer that the partition uses is blocked over its whole area, so
  # the top routes over it on M6 and M7 alone.
  write_abstract_lef -bloat_occupied_layers $out_dir/$name.lef
}
