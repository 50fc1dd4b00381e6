# Procedures of the place-and-route tool in use, where it has any
if {[info exists ::env(LAYOUT_HOOKS)]} {
  foreach hook $::env(LAYOUT_HOOKS) {
    source $hook
  }
}

# SPEED GRADE
# A speed grade's own flow settings stand in ::grade_setting, from the file
# that GRADE_SETTINGS names. Each stage asks grade_value for a setting and
# gives the base's value, which holds wherever the grade sets none. A setting
# named LEVEL.NAME holds for that level alone.
array set ::grade_setting {}
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

proc grade_value {name base} {
  foreach key [list $::env(LEVEL).$name $name] {
    if {[info exists ::grade_setting($key)]} {
      return $::grade_setting($key)
    }
  }
  return $base
}

# A grade's own step at a named point of a stage, where its settings file
# defines grade_step_<point>; the base has none.
proc grade_step {point} {
  if {[llength [info procs ::grade_step_$point]]} {
    ::grade_step_$point
  }
}

# DESIGN LOADING

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_liberties
}

# The cell libraries go first because they set the units (ps, fF), and the
# macros' views in ns come after them. From the clock tree on, a session times
# the slow and the fast corner together when TIMING_CORNERS names them, each
# with its own list in LIBS_<corner>.
proc read_liberties {} {
  if {[info exists ::env(TIMING_CORNERS)] && [llength $::env(TIMING_CORNERS)] > 1} {
    define_corners {*}$::env(TIMING_CORNERS)
    foreach corner $::env(TIMING_CORNERS) {
      foreach lib $::env(LIBS_$corner) {
        read_liberty -corner $corner $lib
      }
    }
    return
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}

proc read_design {top path} {
  switch [file extension $path] {
    .v {
      read_libraries
      read_verilog $path
      link_design $top
    }
    .def {
      read_libraries
      read_def $path
      restore_core_area
    }
    .odb {
      read_db $path
      read_liberties
    }
    default {
      error "cannot read a design from $path"
    }
  }
}

# A DEF holds no core area, so the reader takes the extent of the rows, which
# ends short of a block that stands against the edge of the core. Every level
# keeps one margin on all four sides, and the rows start at the lower left
# corner of the core, so the core is the die less that margin.
proc restore_core_area {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows [$block getCoreArea]
  set x [expr {[$rows xMin] - [$die xMin]}]
  set y [expr {[$rows yMin] - [$die yMin]}]
  $block setCoreArea [odb::new_Rect [expr {[$die xMin] + $x}] [expr {[$die yMin] + $y}] \
    [expr {[$die xMax] - $x}] [expr {[$die yMax] - $y}]]
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# CONSTRAINTS

# Reads the SDC and stops on any object query in it that finds nothing, so
# that a renamed port or register cannot drop a constraint unnoticed.
proc read_sdc_strict {path} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::sdc_misses {}
  foreach query $queries {
    rename $query ::strict_$query
    proc $query {args} [format {
      set found [::strict_%1$s {*}$args]
      if {$found eq "" && "-quiet" ni $args && "-of_objects" ni $args} {
        lappend ::sdc_misses "%1$s $args"
      }
      return $found
    } $query]
  }
  set failed [catch {read_sdc $path} message]
  foreach query $queries {
    rename $query {}
    rename ::strict_$query $query
  }
  if {$failed} {
    error $message
  }
  if {[llength $::sdc_misses]} {
    foreach miss $::sdc_misses {
      puts "Error: $path: $miss matches nothing"
    }
    error "[llength $::sdc_misses] constraint queries in $path match nothing"
  }
}

# AREA

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Standard-cell and macro area of the block, with every flop counted at the
# size of its scan twin, because the swap follows the floorplan.
proc design_area {} {
  set db [ord::get_db]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
      continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set cells [expr {$cells + [master_area $master]}]
  }
  list $cells $macros
}

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-6)) * $step}
}

proc snap_nearest {value step} {
  expr {round($value / $step) * $step}
}

proc snap_down {value step} {
  expr {round(floor($value / $step + 1e-6)) * $step}
}

# KEEP-OUTS

# Placement blockages over each macro's halo, which global placement honours
# and the rows alone do not.
proc block_macro_halos {halo_x halo_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set dx [expr {round($halo_x * $dbu)}]
  set dy [expr {round($halo_y * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
  }
}

# SCAN

# The test-enable tree is built by location with the chains. Repairs would
# otherwise take it apart and string its buffers in series.
proc hold_scan_enable_tree {} {
  set_dont_touch [get_cells scan_en_tree_*]
  set_dont_touch [get_nets scan_en_tree_*]
}

# CLOCK TREE

# Insertion delay, skew and the mean arrival at the registers, by corner
proc report_clock_tree {path} {
  set lines {}
  with_output_to_variable text { report_clock_latency -digits 1 }
  lappend lines $text
  foreach corner [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : {{}}}] {
    set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
    with_output_to_variable text { report_clock_skew -digits 1 {*}$scene }
    lappend lines "Corner $corner" $text
    lappend lines [format "Mean arrival at the registers: %.1f" [mean_clock_arrival clk $corner]]
  }
  write_lines $path $lines
  puts [join $lines \n]
}

# CHECKS

proc check_constrained {report} {
  with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
  set file [open $report w]
  puts -nonewline $file $text
  close $file
  if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
    error "$count unconstrained endpoints, listed in $report"
  }
}

# Every macro must be placed and fixed, inside the core, on the placement
# grid, clear of the other macros with their halos, and without rows under
# its halo.
proc check_macros {halo_x halo_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]
  set errors {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {($x0 - [$core xMin]) % $site_width} {
      lappend errors "$name is off the site grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 + $halo_x && $ox0 < $x1 + $halo_x && $y0 < $oy1 + $halo_y && $oy0 < $y1 + $halo_y} {
        lappend errors "$name overlaps $other or its halo"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < $x1 + $halo_x && $x0 - $halo_x < [$area xMax]
          && [$area yMin] < $y1 + $halo_y && $y0 - $halo_y < [$area yMax]} {
        lappend errors "row [$row getName] runs under the halo of $name"
        break
      }
    }
  }
  foreach error $errors {
    puts "Error: $error"
  }
  if {[llength $errors]} {
    error "[llength $errors] macro placement errors"
  }
}

# Every instance needs both supplies, and each supply net must reach every
# macro pin and every placed cell through the grid.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "Error: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# REPORTS

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

# Cell counts and areas by kind, over the core
proc count_cells {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 repeaters 0 taps 0 fillers 0 macros 0]
  set areas [dict create core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}] cells 0.0 taps 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [master_area $master]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
      dict set areas taps [expr {[dict get $areas taps] + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
      dict incr counts fillers
    } else {
      dict incr counts cells
      dict set areas cells [expr {[dict get $areas cells] + $area}]
      if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
        dict incr counts repeaters
      } elseif {[regexp {^ICG} $name]} {
        dict incr counts clock_gates
      } elseif {[$master isSequential]} {
        dict incr counts flops
        if {[regexp {^SDF} $name]} {
          dict incr counts scan_flops
        }
      }
    }
  }
  list $counts $areas
}

proc area_lines {counts areas} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [dict get $areas core]
  set cells [dict get $areas cells]
  set macros [dict get $areas macros]
  set lines {}
  lappend lines [format "%-22s %.3f x %.3f" die_um [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  lappend lines [format "%-22s %.1f" core_area_um2 $core]
  lappend lines [format "%-22s %.1f" cell_area_um2 $cells]
  lappend lines [format "%-22s %.1f" macro_area_um2 $macros]
  lappend lines [format "%-22s %.2f" utilization_pct [expr {100 * ($cells + $macros) / $core}]]
  lappend lines [format "%-22s %.2f" utilization_taps_pct [expr {100 * ($cells + [dict get $areas taps] + $macros) / $core}]]
  dict for {key value} $counts {
    lappend lines [format "%-22s %d" $key $value]
  }
  return $lines
}

# Timing, utilization and cell counts of a placed block, and the worst paths
# for the RTL owners.
proc report_placement {prefix} {
  lassign [count_cells] counts areas
  dict unset counts fillers

  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > ${prefix}_paths.rpt
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > ${prefix}_endpoints.rpt

  # The flow SDC leaves scan_en free, so its paths are timed at the core
  # period here although they shift at 10 ns. The functional figures hold it
  # at 0, as the functional mode of sign-off does.
  set_case_analysis 0 [get_ports scan_en]
  set functional_wns [worst_slack -max]
  set functional_tns [total_negative_slack -max]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > ${prefix}_functional_paths.rpt
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > ${prefix}_functional_endpoints.rpt
  unset_case_analysis [get_ports scan_en]

  set lines [area_lines $counts $areas]
  set lines [linsert $lines 1 \
    [format "%-22s %.1f" wns_ps $wns] \
    [format "%-22s %.1f" tns_ps $tns] \
    [format "%-22s %.1f" functional_wns_ps $functional_wns] \
    [format "%-22s %.1f" functional_tns_ps $functional_tns]]
  if {[llength [info procs report_routability]]} {
    lappend lines [format "%-22s %s" routable [report_routability $prefix]]
  }
  write_lines ${prefix}_summary.txt $lines
  puts [join $lines \n]
}

# Setup and hold by corner after the clock tree, with the worst paths of
# each, utilization and cell counts. Setup is judged at SS and hold at FF.
proc report_stage {prefix} {
  set corners [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : {{}}}]
  set lines {}
  foreach corner $corners {
    set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set tag [expr {$corner eq "" ? "" : "_[string tolower $corner]"}]
    lappend lines [format "%-22s %.1f" setup_wns${tag}_ps [worst_slack -max {*}$scene]]
    lappend lines [format "%-22s %.1f" setup_tns${tag}_ps [total_negative_slack -max {*}$scene]]
    lappend lines [format "%-22s %.1f" hold_wns${tag}_ps [worst_slack -min {*}$scene]]
    lappend lines [format "%-22s %.1f" hold_tns${tag}_ps [total_negative_slack -min {*}$scene]]
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > ${prefix}_limits.rpt

  set_case_analysis 0 [get_ports scan_en]
  lappend lines [format "%-22s %.1f" functional_wns_ps [worst_slack -max]]
  lappend lines [format "%-22s %.1f" functional_hold_ps [worst_slack -min]]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > ${prefix}_functional_setup.rpt
  unset_case_analysis [get_ports scan_en]

  lassign [count_cells] counts areas
  set lines [concat [lrange [area_lines $counts $areas] 0 0] $lines [lrange [area_lines $counts $areas] 1 end]]
  write_lines ${prefix}_summary.txt $lines
  puts [join $lines \n]
}

# Markers in a report of the global or the detailed router
proc count_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Extracted parasitics reach the timer through a SPEF file, read once for
# each corner of the session. ASAP7 has one set of extraction rules, so every
# corner reads the same file.
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  if {[info exists ::env(TIMING_CORNERS)] && [llength $::env(TIMING_CORNERS)] > 1} {
    foreach corner $::env(TIMING_CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}
