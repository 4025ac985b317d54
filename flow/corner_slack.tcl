# Setup and hold by corner, limit misses and unconstrained endpoints
# Reported as sign-off sees the func mode, with scan enable held at 0; the flow leaves it free
# for repair, and gets it back free at the end.
set_case_analysis 0 [get_ports scan_en]

# One line a check and corner, in ps, for the stage check
foreach corner $::env(CORNERS) {
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side -corner $corner]
    set total [total_negative_slack -$side -corner $corner]
    puts [format "slack %s %s worst %.1f total %.1f" $check $corner $worst $total]
  }
}

puts [format "limits slew %d capacitance %d fanout %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# The timer lists an input that drives nothing as an unconstrained endpoint, so such inputs
# are named here for the stage check to set apart.
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    puts "unused input [$port getName]"
  }
}
check_setup -verbose
unset_case_analysis [get_ports scan_en]
