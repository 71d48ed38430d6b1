# Flat timing across both levels

set check flat_timing
source flow/check_common.tcl

# Write the worst paths of each side
set prefix $reports/flat_timing_${mode}_$corner
report_checks -path_delay max -group_path_count 20 -format end > $prefix.setup_end.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $prefix.hold_end.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
progress "wrote $prefix.*.rpt"

# Judge setup and hold
# A side with no constrained path returns an infinite slack, which means that the constraints matched nothing.
set row [list $corner $mode]
foreach side {max min} name {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {abs($worst) > 1e-3} {
    result 0 "$name has no constrained path"
    lappend row - -
    continue
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui $total]
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  set endpoint [get_full_name [$path pin]]
  result [expr {$worst >= 0}] [format "%s WNS %.1f ps, TNS %.1f ps, worst at %s" $name $worst $total $endpoint]
  lappend row [format %.1f $worst] [format %.1f $total]
}
lappend row $unannotated_loaded $clocks

# Print the session's row for the table
puts "$session row [join $row { }]"
if {$failures} {
  puts "$session $failures failed"
  exit 1
}
puts "$session all passed"
