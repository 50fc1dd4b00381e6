set ::clock_tree_built 1
source flow/tranent_vpu/setup.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out_dir $::env(LEVEL_DIR)
set moved_ports {^res_(valid|data\[\d+\])$}

# Legalizes the given cells, with every other placed cell held where it stands
proc legalize_only {movable} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $movable [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# CLOCK TREE HELD
# The revision keeps the base clock tree, so no repair may size, move or
# buffer a clock cell or a clock net.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "Clock cells held: $clock_cells"

# MOVES
# The pins and their buffers come from the update file, read into the routed
# database inside an incremental global route, so that only the nets of the
# moved buffers are routed again.
remove_fillers
global_route -start_incremental
read_def -incremental $::env(ECO_MOVES)

set moved {}
set moved_nets {}
foreach bterm [$block getBTerms] {
  if {![regexp $moved_ports [$bterm getName]]} continue
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  dict set moved [$buffer getName] 1
  lappend moved_nets {*}[signal_nets $buffer]
}
puts "Moved buffers: [dict size $moved], nets to route again: [llength $moved_nets]"
legalize_only $moved
destroy_wires $moved_nets
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage $out_dir/eco_global

# REPAIR
# Setup in functional mode, by sizing alone and only where a path misses the
# margin. New buffers would count against the instance limits, and the
# result nets keep their one buffer each. The router's repair otherwise sizes
# cells on paths that meet as well, and a larger cell moves when legalized.
set setup_margin 10
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
set functional_wns [worst_slack -max]
puts [format "Functional setup slack on the global routes: %.1f ps" $functional_wns]
if {$functional_wns < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence size -skip_last_gasp -few_cells
}
unset_case_analysis [get_ports scan_en]

set resized {}
set resized_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "repair added $name ([[$inst getMaster] getName])"
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set resized $name 1
    lappend resized_nets {*}[signal_nets $inst]
  }
}
puts "Resized cells: [dict size $resized]"
legalize_only $resized
destroy_wires $resized_nets
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion_repaired.rpt

set overflow [count_markers $out_dir/eco_congestion_repaired.rpt]
if {$overflow > 0} {
  error "$overflow gcell edges overflow, listed in $out_dir/eco_congestion_repaired.rpt"
}

# DETAILED ROUTE
# The router starts from the base wires and routes the nets whose wires were
# destroyed. A further call is made only while it still lowers the count.
set first_limit {}
set further_limit {}
if {[llength [info procs detailed_route_limits]]} {
  set first_limit [detailed_route_limits 3600]
  set further_limit [detailed_route_limits 1800]
}
detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1 {*}$first_limit
set violations [count_markers $out_dir/eco_drc.rpt]
puts "Router violations: $violations"
foreach pass {2 3} {
  if {$violations == 0} break
  detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1 {*}$further_limit
  set before $violations
  set violations [count_markers $out_dir/eco_drc.rpt]
  puts "Router violations after pass $pass: $violations"
  if {$violations >= $before} break
}

# FINAL DATABASE
source flow/final.tcl
write_lines $out_dir/eco_summary.txt [list \
  [format "%-22s %d" moved_buffers [dict size $moved]] \
  [format "%-22s %d" resized_cells [dict size $resized]] \
  [format "%-22s %d" router_violations $violations]]
if {$violations > 0} {
  error "$violations violations left after detailed routing, listed in $out_dir/eco_drc.rpt"
}
