# SETTINGS
set out_dir $::env(FLAT_OUT)
set paths [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
set summary [open $out_dir/summary.tsv w]

proc result {key value} {
  puts $::summary "$key\t$value"
  flush $::summary
}

# Numbers that a report prints after a fixed label, such as "worst slack max -12.30"
proc reported {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    error "cannot read [lindex $command 0]: $text"
  }
  return $value
}

if {[info exists ::env(FLAT_THREADS)] && [llength [info commands set_thread_count]]} {
  set_thread_count $::env(FLAT_THREADS)
}

# DESIGN
# The cell libraries go first because they set the units (ps, fF).
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
result cells [llength [get_cells -hierarchical *]]

# PARASITICS
# Each copy of a partition takes the parasitics of its own routed layout
# under its instance name.
if {$::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
}
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
  read_spef -path $instance $spef
}

# A driver without parasitics is only allowed where nothing loads its net,
# such as an unused macro output or carry pin.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  incr unannotated
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
    set others 1
  } else {
    set net [get_nets -quiet $name]
    set others 0
  }
  if {$net ne "" && [llength [get_pins -of_objects $net]] > $others} {
    incr loaded
    if {$loaded <= 20} {
      puts "unannotated loaded driver $name"
    }
  }
}
result unannotated_drivers $unannotated
result unannotated_loaded_drivers $loaded

# CONSTRAINTS
# The SDC reads the clock arrival at the registers for its port budgets, so
# the tree counts as built.
set ::clock_tree_built 1

# The level's port budgets count from the mean arrival at its own registers,
# as in its sign-off, where the partitions are timing views. Flat, the
# partitions' registers would outnumber the top's and move that mean (6.3 ps
# earlier at FF on run signoff-t8), so the register query leaves them out
# while the SDC is read. The query is replaced under both of its names,
# because the timers' own procedures call it in their namespace.
set own_registers_only 0
proc own_registers {query args} {
  set pins [$query {*}$args]
  if {!$::own_registers_only} {
    return $pins
  }
  set own {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set inside 0
    foreach instance $::env(FLAT_BLOCKS) {
      if {[string match "$instance/*" $name]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend own $pin
    }
  }
  return $own
}
foreach query [lsort -unique [list [namespace which all_registers] [namespace origin all_registers]]] {
  rename $query ${query}_all
  interp alias {} $query {} own_registers ${query}_all
}
set own_registers_only 1
read_sdc $::env(FLAT_SDC)
set own_registers_only 0
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  result period_[get_name $clock] [get_property $clock period]
}

# SLACK
foreach side {max min} {
  result wns_$side [reported [list report_worst_slack -$side -digits 2] {worst slack \S+ (\S+)}]
  result tns_$side [reported [list report_tns -$side -digits 2] {tns \S+ (\S+)}]
}

# PATHS
# Every failing endpoint with its worst path, and the worst paths in full.
foreach {side name} {max setup min hold} {
  report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
    -format summary -digits 2 > $out_dir/${name}_failing.rpt
  report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 \
    -format summary -digits 2 > $out_dir/${name}_worst.rpt
  report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 > $out_dir/${name}_paths.rpt
}

# ACROSS THE PARTITION BOUNDARIES
# Worst path through the signal pins of each partition copy, failing or not
foreach instance $::env(FLAT_BLOCKS) {
  set boundary {}
  foreach pin [get_pins $instance/*] {
    if {[get_nets -quiet -of_objects $pin] ne "" && ![get_property $pin is_clock]} {
      lappend boundary $pin
    }
  }
  foreach {side name} {max setup min hold} {
    report_checks -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1 \
      -format summary -digits 2 > $out_dir/${name}_across_$instance.rpt
  }
}

# CLOCK ARRIVAL AT THE REGISTERS
# Early and late arrival of the active edge at every register clock pin, and
# the registers that the ports reach, for the clock figures of the plan.
set skipped $::env(FLAT_SKIP_PORTS)
proc kept {ports} {
  set kept {}
  foreach port $ports {
    set name [get_name $port]
    set skip 0
    foreach pattern $::skipped {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend kept $port
    }
  }
  return $kept
}

set port_registers [dict create]
foreach port [kept [all_inputs]] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] in
  }
}
foreach port [kept [all_outputs]] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] out
  }
}

set table [open $out_dir/registers.tsv w]
puts $table "pin\tclock\tcell\tearly\tlate\tport"
foreach clock [all_clocks] {
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set instance [get_cells -of_objects $pin]
    set name [get_full_name $instance]
    set port [expr {[dict exists $port_registers $name] ? [dict get $port_registers $name] : "-"}]
    puts $table [join [list [get_full_name $pin] [get_name $clock] [get_property $instance ref_name] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $port] \t]
  }
}
close $table

# Arrival at the cells on each partition's clock port net, inside it
set table [open $out_dir/clock_pins.tsv w]
puts $table "instance\tload\tearly\tlate"
foreach instance $::env(FLAT_BLOCKS) {
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
    if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
    puts $table [join [list $instance [get_full_name $load] \
      [get_property $load arrival_min_rise] [get_property $load arrival_max_rise]] \t]
  }
}
close $table

result done 1
close $summary
