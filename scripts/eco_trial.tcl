source flow/common.tcl

set out_dir $::env(ECO_OUT)
set margin [expr {[info exists ::env(ECO_MARGIN_PS)] ? $::env(ECO_MARGIN_PS) : 120}]

# DESIGN
read_design tranent_vpu $::env(DESIGN_IN)

# CONSTRAINTS
# The port budgets in the SDC count from the register nearest the mean clock
# arrival, which is only found once the tree counts as built.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Read after the SDC, as in the final stage, because a port load set after
# the SPEF is timed wrongly until the SPEF is read again.
read_spef $::env(SPEF_IN)

# CLOCK REFERENCE
# The SDC chose its reference register before the parasitics were read, as
# the final stage does. Both budgets below are set again from the register
# nearest the mean with parasitics, so every slack below counts from it.
set mean [mean_clock_arrival clk]
set reference [at_mean_arrival clk]
set reference_pin [lindex $reference end]
set lines {}
lappend lines [format "mean_arrival_ps %.1f" $mean]
lappend lines [format "reference_pin %s" [get_full_name $reference_pin]]
lappend lines [format "reference_early_ps %.1f" [get_property $reference_pin arrival_min_rise]]
lappend lines [format "reference_late_ps %.1f" [get_property $reference_pin arrival_max_rise]]

set west [get_ports {op_valid op_data* din_valid din_data*}]
set east [get_ports {res_valid res_data*}]

# Worst setup slack from or to the ports, empty where no path is timed
proc worst_setup {direction ports} {
  set worst ""
  foreach path [find_timing_paths -path_delay max $direction $ports -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# BASE BUDGETS
set base_delay 380
set_input_delay {*}$reference -max $base_delay $west
set_output_delay {*}$reference -max $base_delay $east
set base(west) [worst_setup -from $west]
set base(east) [worst_setup -to $east]
report_checks -path_delay max -from $west -format full_clock_expanded -digits 1 > $out_dir/west_base.rpt
report_checks -path_delay max -to $east -format full_clock_expanded -digits 1 > $out_dir/east_base.rpt

# TIGHTENED BUDGETS
set trial_delay 470
set_input_delay {*}$reference -max $trial_delay $west
set_output_delay {*}$reference -max $trial_delay $east
set trial(west) [worst_setup -from $west]
set trial(east) [worst_setup -to $east]
report_checks -path_delay max -from $west -format full_clock_expanded -digits 1 > $out_dir/west_trial.rpt
report_checks -path_delay max -to $east -format full_clock_expanded -digits 1 > $out_dir/east_trial.rpt

# VERDICT
set failed 0
foreach group {west east} {
  if {$base($group) eq "" || $trial($group) eq ""} {
    lappend lines "ECO $group no timed path FAIL"
    set failed 1
    continue
  }
  set verdict PASS
  if {$base($group) < $margin || $trial($group) < 0} {
    set verdict FAIL
    set failed 1
  }
  lappend lines [format "ECO %s base_ps %.1f trial_ps %.1f margin_ps %s %s" \
    $group $base($group) $trial($group) $margin $verdict]
}
write_lines $out_dir/summary.txt $lines
puts [join $lines \n]
if {$failed} {
  exit 1
}
